Ancona-CEQ engine specification
===============================

``ceq_engine`` refines the channel of one tone group at a time for a 4x4 MIMO OFDM analyzer. A group is 16 subcarriers by up to 64 OFDM symbols from four antennas, preceded by each subcarrier's preamble-based 4x4 equalizer. The engine equalizes every subcarrier-symbol vector, slices each stream to its square QAM grid, re-estimates the channel from its own decisions, inverts the estimate into the next pass's equalizer, and repeats until a pass changes no more decisions than the change threshold set on the ring, or the pass limit is reached. Every pass streams its equalized symbols, decisions, channel estimates and status to the analyzer's DMA.

The engine is one flat hardened block on ASAP7 with about 75,000 standard cells at synthesis and eight SRAM macros, clocked at 1.125 GHz. There is no hierarchy of hardened partitions, so no timing across levels is needed and the IR-drop limit of 3% belongs to this block alone. The ports, beat formats, registers and resets are given in the interface description, which is part of this specification. The least-squares form X = (A^H A)^-1 A^H v and the non-restoring square root follow "Hardware Architecture for Single Iteration Reconstruction Algorithm" (sections II and IV.A).

Operation
---------

A group arrives on the bin stream and is written into the matrix store (the 16 preamble equalizers) and the four bin buffers (one antenna each). One cycle after the group's first beat is taken, the core requests a copy of the ring's configuration. The passes begin once the whole group has been written and the copy has arrived (interface, section Configuration and status transfers).

In every pass the vectors are numbered in processing order, subcarrier first and then symbol, so that vector ``v = N k + n`` is symbol n of subcarrier k. The lanes work in rounds of 16 cycles, and in round r lane l takes vector ``r LANES + l``. A round may therefore hold the last vectors of one subcarrier and the first of the next. When N is smaller than ``LANES``, a round instead ends at the last vector of its subcarrier and the remaining lanes are idle in that round, so that a round never spans more than two subcarriers. Only the last round of a pass is otherwise padded.

For each vector the lane equalizes ``x = W y``, slices every stream to a decision ``d``, and forms the 16 cross products ``y[a] conj(d[s])`` and the 10 distinct Gram products ``d[s] conj(d[t])``. The accumulator adds these into exact per-subcarrier sums R and G. When a subcarrier's last vector has been added, its sums are written to the matrix store and the solver computes the channel estimate H and the next equalizer W of that subcarrier. The decision store compares each decision with the previous pass's and counts the changes.

A pass ends when its last vector has been compared. The group ends after pass p when p equals the pass limit, or when p is at least 2 and the change count of pass p is at most the change threshold T. Otherwise pass p+1 starts. The pass limit and T come in that copy with the slicer settings. With T at 0 a group ends after the first pass with no changed decision, exactly as in release 1.1.

When the last round of pass p has been issued, the sequencer starts pass p+1 in the next round if p is below the pass limit and the running change count of pass p already exceeds T. Pass 1 always goes on in this way, since it cannot end the group below the limit. Otherwise the sequencer waits until the last vector of pass p has been compared, and then applies the stop rule. The running count only grows, so a pass that goes on early would not have ended the group. Pass p+1 may start before pass p has ended, because a round of pass p+1 for subcarrier k needs only the equalizer that the solver produced in pass p for subcarrier k. The sequencer holds a round until every subcarrier in it has been solved in the previous pass.

The comparison of the running count with T is registered in the sequencer (``changes_over_threshold``), because it is deeper than the test for zero that it replaced. It adds no wait. The decision store changes the running count only in cycle 8 of a round and the sequencer makes the issue test in cycle 15, so the registered result is current at the test. An assertion in the RTL checks that the count holds still from cycle 14 to cycle 15.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Width
     - Format
   * - Bin ``y[a]``
     - 16-bit I and Q
     - Two's complement integer
   * - Equalizer coefficient ``w[s][a]``
     - 14-bit I and Q
     - Two's complement with 12 fraction bits, range -2 to 2 - 2^-12
   * - Equalized symbol ``x[s]``
     - 16-bit I and Q
     - Two's complement integer, in the units of the bins
   * - Decision ``d[s]``
     - 6-bit index a axis
     - Index i for the odd level ``2i - 63``
   * - Cross sum ``R[a][s]``
     - 30-bit I and Q
     - Exact sum of ``y[a] conj(d[s])`` over the symbols of one subcarrier
   * - Gram sum ``G[s][t]``, s <= t
     - 20-bit I and Q
     - Exact sum of ``d[s] conj(d[t])`` over the symbols of one subcarrier

Equalizer
~~~~~~~~~

For stream s of a vector, with complex products written out,

.. code-block:: text

   acc_I = sum over a of (w_I[s][a] y_I[a] - w_Q[s][a] y_Q[a])
   acc_Q = sum over a of (w_I[s][a] y_Q[a] + w_Q[s][a] y_I[a])
   x_I   = saturate16(round_half_even(acc_I / 2^12))
   x_Q   = saturate16(round_half_even(acc_Q / 2^12))

The sums are exact (33 bits are enough). ``round_half_even`` rounds to the nearest integer and a tie to the even one. ``saturate16`` limits to -32,768 and 32,767.

Slicer
~~~~~~

Stream s has ``b`` bits per axis (QAM order 4^b, b from 1 to 6) and slicer shift ``q`` (0 to 14) from the configuration. Each axis value ``x`` of the equalized symbol is sliced alone:

.. code-block:: text

   t     = floor(x / 2^(q+1))            arithmetic shift right by q + 1
   level = 2 t + 1
   level = min(max(level, -(2^b - 1)), 2^b - 1)
   index = (level + 63) / 2

The decision grid of stream s is thus the odd multiples of ``2^q`` in equalized units.

Products
~~~~~~~~

With ``d = level_I + j level_Q``:

.. code-block:: text

   cross_I[a][s] = y_I[a] dI[s] + y_Q[a] dQ[s]
   cross_Q[a][s] = y_Q[a] dI[s] - y_I[a] dQ[s]
   gram_I[s][t]  = dI[s] dI[t] + dQ[s] dQ[t]
   gram_Q[s][t]  = dQ[s] dI[t] - dI[s] dQ[t]

A cross product fits in 24 bits and a Gram product in 14, so 64 symbols fit the sum widths above without overflow. The sums of subcarrier k in pass p start from zero.

Change count
~~~~~~~~~~~~

A decision of stream s changes when its I index or its Q index differs from the one that the previous pass stored for the same subcarrier, symbol and stream. In pass 1 every decision counts as changed. The change count of a pass is the number of changed stream decisions, 0 to 4,096.

Solver
~~~~~~

The solver's exact order of operations is given in the chapter below. It reads R and G of one subcarrier, computes H from ``H G = R`` and the next equalizer from ``W = (H^H H)^-1 H^H``, and rounds W to the coefficient format with row s scaled by ``2^q`` of stream s, so that the equalized symbols keep their units from pass to pass. A subcarrier whose factorizations fail the pivot test, or any subcarrier of a group with fewer than four symbols, is singular: it keeps its equalizer for the next pass and sets its flag in the status beat.

.. include:: solver.rst

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``ceq_ingest``
     - Takes the group from the bin stream, writes the 16 preamble equalizers into the matrix store and the bins into the four bin buffers, and handles malformed groups
   * - ``ceq_bin_fetch``
     - Reads one bin word for each lane from each bin buffer during the round before the lane uses it
   * - ``ceq_coef_bcast``
     - Holds two coefficient sets and sends coefficient c of both sets to every lane in cycle c of each round
   * - ``ceq_lane``
     - Equalizes one vector a round, slices it and forms its products
   * - ``ceq_accum``
     - Adds the lanes' products into two banks of exact sums and writes finished sums to the matrix store
   * - ``ceq_solver``
     - Computes the estimate and the next equalizer of one subcarrier
   * - ``ceq_decision_store``
     - Reads and writes the previous pass's decisions in the two decision buffers, and counts changes
   * - ``ceq_result``
     - Orders vector, estimate and status beats onto the result stream, and holds the registered stall and the two-beat skid
   * - ``ceq_ctrl``
     - Steps rounds, subcarriers and passes, applies the stop rule and drives the clock-gate enables
   * - ``ceq_mat_arbiter``
     - Shares the matrix store's single port among ingest, coefficient loads, accumulator write-back and the solver
   * - ``ceq_ring_node``
     - Register ring node and registers, in the ring domain
   * - ``ceq_cdc_config``, ``ceq_cdc_status``, ``ceq_sync``, ``ceq_reset_sync``
     - Configuration copy into the core, status back to the ring, synchronizers
   * - ``ceq_sram_256x128``, ``ceq_sram_64x64_2p``, ``ceq_clock_gate``
     - The only modules that name kit cells or macros

``LANES`` is a parameter of ``ceq_pkg`` with a range of 3 to 6. It was set from the first synthesis to the value whose cell count comes nearest the first estimate of about 50,000 cells (see the run records). The frozen RTL synthesizes to 75,018 cells at that setting, and this count is the planned size. The difference lies mostly in the solver, which synthesizes alone to 35,048 cells against the 9,000 planned (run 011). The locked ceiling of 100,000 cells on synthesis is twice the first estimate, because synthesis settings alone move the count by half.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Instance
     - Macro
     - Word layout
   * - ``u_bin_buf[a]``
     - fakeram_256x128
     - Antenna a. Word ``4n + k/4`` holds symbol n of subcarriers ``4(k/4)`` to ``4(k/4) + 3``, the bin of subcarrier k in bits ``[32(k%4)+31:32(k%4)]`` (I low, Q high)
   * - ``u_mat_store``
     - fakeram_256x128
     - Subcarrier k owns words ``16k`` to ``16k + 15``. Words 0 to 3: equalizer row r, coefficient a in bits ``[28a+27:28a]`` (I in the low 14 bits). Words 4 to 11: cross sum ``j = 4a + s`` in word ``4 + j/2``, bits ``[60(j%2)+59:60(j%2)]`` (I in the low 30 bits). Words 12 to 15: Gram sum e, in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3), in word ``12 + e/3``, bits ``[40(e%3)+39:40(e%3)]`` (I in the low 20 bits). Unused bits are 0
   * - ``u_dec_buf[0..1]``
     - fakeram_256x128
     - Decisions of vector ``u = 64k + n`` in buffer ``(u/2) % 2``, word ``u/4``, bits ``[64(u%2)+47:64(u%2)]``, stream s in bits ``[12s+11:12s]`` of that field (I index low, Q index high)
   * - ``u_scratch``
     - fakeregfile_64x64
     - The solver's rounded channel estimate, one complex entry a word (14-bit I in bits ``[13:0]``, Q in ``[27:14]``, the rest 0), 16 words for each of the solver's four subcarrier slots, read back for the result beats

The 256x128 macros have no write mask, so a write that changes part of a word (the decision buffers when a round writes one vector of a pair) rewrites the other half with the value read before. Every macro is clocked from its own gated branch that runs only in cycles with an access, and an access is never held half done by the stall.

Rounds
------

The sequencer counts the cycles of a round from 0 to 15. All lanes, the coefficient broadcast, the accumulator, the bin fetch, the decision store and the sequencer stop together in a stalled cycle, so a round is 16 unstalled cycles. Each round of vectors moves through four slots of one round each.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slot
     - What happens to the vectors of round r
   * - F
     - The bin fetch reads each lane's four bin words and presents them to the lane. The sequencer presents each lane's descriptor (valid, pass, subcarrier, symbol, last vector of its subcarrier). The coefficient sets of the round's subcarriers are loaded. All of this is stable in cycle 15, and the lanes take it at the edge that ends cycle 15
   * - E
     - In cycle c the broadcast carries coefficient c (row c/4, column c%4) of both sets from registers. Each lane copies it into its own register, multiplies it by its bin of antenna c%4 and accumulates stream c/4 in a three-stage complex multiply-accumulate. Each stream is rounded, saturated and sliced as it completes
   * - P
     - From cycle 8 of round r+1 to cycle 7 of round r+2 each lane holds its vector's x, d and descriptor stable for the result stage and the decision store, and emits one cross product a cycle (index ``j = 4a + s``, in the order j = 0 to 15) together with the Gram products e = 0 to 9 in the first ten of those cycles. The decision store compares the decisions with the stored ones and writes the new ones
   * - A
     - The accumulator adds the products into the bank of the vector's subcarrier. After the last vector of a subcarrier has been added, the bank is written to the matrix store in 12 words and cleared, and the solver may take the subcarrier

A vector of subcarrier k uses coefficient set ``k % 2`` and accumulator bank ``k % 2``. The sequencer starts a round only when the sets that it needs hold the right subcarrier's equalizer and the banks that it needs are free, and loads a set only when no round in slot E uses it. These waits cost nothing for groups of 40 symbols or more.

Stall
-----

The stall flag is a register at the east edge, set at a rising edge of ``core_clk`` when ``m_res_tvalid`` is 1 and ``m_res_tready`` is 0 before that edge, and cleared by reset. While it is set, the clock gates of the lanes, the coefficient broadcast, the accumulator, the solver, the sequencer, the bin fetch and the decision store are closed, so that every register of those units holds. Each SRAM access that one of these units requests is held with it. The stall acts through about 40 clock-gate enables rather than on 10,000 flops.

The result stage and the ingest are never stalled. A handshake between a stalled unit and one that is not stalled (a lane's vector, the solver's estimate beats, the status beat) completes only in a cycle without the stall. The result stage takes a beat into its two-beat skid only when the skid has room, so the beat in flight when ``m_res_tready`` falls is kept. Ingest is not stalled because the bin stream must never lose an accepted beat. It writes the bin buffers and the matrix store only while no group is being processed, so it never competes with a stalled unit for a memory.

Clocks, resets and power
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.889 ns (``func``), 10 ns (``shift``)
     - Everything but the ring node
   * - ``ring_clk``
     - 4.0 ns (``func``), 10 ns (``shift``)
     - Ring node, registers, ring side of the crossings

The clocks are asynchronous. Only the configuration copy, the status update and the two resets cross between them, each through a four-phase handshake or a synchronizer. Each reset clears the first flop of a two-flop synchronizer in its own domain at once, and the second flop registers it both ways, so the logic behind the synchronizer takes an asserting reset at the second edge after the pin falls and leaves reset at the second edge after it rises. Behind the synchronizers every flop resets synchronously or not at all, because ASAP7 has no scan flop with an asynchronous reset. ``s_bin_tready``, ``m_res_tvalid`` and ``ring_out_valid`` are ANDed with their raw reset beside the pin, and the functional constraints bound each reset's path to them to the period less the port's budget outside. A port can therefore complete one last handshake at the first edge after a reset asserts, which the logic, still out of reset, takes, and none at the second edge or later. The second flop samples the asynchronous assertion, so a reset that falls within its setup window may reach the logic one edge later, and the ports are closed by then. The status crossing acknowledges one ``ring_clk`` edge after it updates the registers, so that an update made at the first edge after a ring reset asserts, which the reset then clears, is made again after the release.

A root clock gate at the ``core_clk`` entry stops the whole core tree while no group is loaded. The wake logic on ``s_bin_tvalid``, the port handshake flops, the reset synchronizer and the crossing synchronizers stay on the free-running root. ``s_bin_tready`` rises only after the first gated edge, and the root gate closes only after ``s_bin_tready`` has fallen and the result skid is empty, so no beat is taken while the tree is stopped. Below the root, each unit and each SRAM has its own gate, whose enable combines the unit's activity with the stall. Every gate, the root's included, is forced open while its domain's synchronized reset is asserted, so that synchronous resets take effect. All gates are ICG cells behind ``ceq_clock_gate``, with the test enable on ``scan_en``.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Capture uses the functional paths at the test clock, so the ``func`` hold checks cover it. There are sixteen chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. The core flops are balanced over the fixed scan ports to within one flop a chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Chains
     - Clock
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.5
     - Release 1.6
   * - 0 to 14
     - ``core_clk``
     - 1,043 or 1,044 flops, 15,655 in all
     - 1,044 or 1,045 flops, 15,669 in all
     - 1,051 or 1,052 flops, 15,767 in all
     - 1,052 or 1,053 flops, 15,782 in all
     - 1,052 or 1,053 flops, 15,785 in all
   * - 15
     - ``ring_clk``
     - 255 flops
     - 281 flops
     - 297 flops
     - 299 flops
     - 301 flops

The longest chain sets the shift of one pattern. In releases 1.5 and 1.6 that is 1,053 cycles, 10.53 us at 100 MHz (release 1.3: 1,052 cycles, 10.52 us, release 1.2: 1,045 cycles and release 1.1: 1,044 cycles). Each base is stitched from its own placement, so its chains differ flop by flop from every other base's, and test patterns must be generated from the netlist of the release that is tested. The figures come from the clock tree stage's log of each release's layout. The spare flops are in the chains like any other flop, and so is the registered second stage of each reset synchronizer. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL with ``scan_out`` driven low. The chains are stitched after placement, once the spare cells are in, and ordered again along the clock tree once it is built, so that most shift hops stay below one leaf of the tree, where the clock path is common and no hold buffer is needed. Each chain's last flop reaches its ``scan_out`` through an AND gate with ``scan_en``, because that flop has no reset and would otherwise show an unknown at the port after reset.

Throughput
----------

With ``m_res_tready`` at 1, ``LANES`` at 3 and N of 30 or more, a pass of 16N vectors takes ``16 ceil(16N / LANES)`` cycles, and passes run back to back while each pass changes more decisions than the threshold. The testbench measures ``lane_cycles_per_vector``: the unstalled cycles from the first vector of a group to the last vector of its final pass, times ``LANES``, divided by vectors times passes. Its limit is 16.16, one vector every ``16 / LANES`` cycles with 1% for one pipeline fill and drain a group. Shorter groups are bounded by the solver, at one subcarrier every 160 cycles.

RTL freeze
----------

The RTL was frozen at commit e6bd90d, with ``LANES`` at 3. Its outline is a die of 186.46 x 223.02 um (41,584 um2) with a core of 182.14 x 218.70 um (39,834 um2), sized at 54.0% starting utilization from 11,427 um2 of scan-netlist cells and 10,065 um2 of macros. Any later change to the RTL needs a reason from a report, a review or a failing test, and the run records give it.

The solver's size is a known weakness of this release. Synthesized alone, it takes 35,048 cells, 47% of the block's count, against the 9,000 of the first estimate (run 011). Counted by function in a synthesis that keeps its datapaths, root units and loader apart (35,797 cells), the two engines' datapaths and root units take 36% of its cells, the register-held entries with their write selection and operand multiplexers 27%, the loader 17%, rounding and output 11%, the other working registers 5% and control 4%. The datapaths and root units are what the interval of 160 cycles needs. The reviewed plan to move the working set into the scratch has to keep the entries, the triangular factor, the reciprocals and the loaded diagonals in registers to hold that interval (design review, rows 19 to 23), so such a move could recover at most the entries' operand multiplexers and the loader. These hold 10,866 cells (30% of the solver, 14% of the block) and 537 flops, before the scratch addressing and arbitration that such a design would add.

Release 1.2
-----------

Release 1.2 adds the change threshold. On noisy captures a few decisions near a slicer boundary can flip from pass to pass, and under release 1.1's stop rule such groups run to the pass limit. The ring's ``THRESHOLD`` register, at address 0x02 in register map version 2, lets a group end once a pass changes no more than T decisions (section Operation). With T at 0 the engine behaves as release 1.1. The status beat, ``STATUS``, ``CHANGES``, the streams, their order and the throughput are unchanged.

The change adds 40 flops:

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 8 10

   * - Register
     - Unit
     - Clock
     - Flops
     - Chain
   * - ``THRESHOLD``
     - ``ceq_ring_node``
     - ``ring_clk``
     - 13
     - 15
   * - Threshold field of the configuration snapshot
     - ``ceq_cdc_config``
     - ``ring_clk``
     - 13
     - 15
   * - Threshold field of the group configuration
     - ``ceq_cdc_config``
     - ``core_clk``, behind the configuration copy's clock gates
     - 13
     - 0 to 14
   * - ``changes_over_threshold``
     - ``ceq_ctrl``
     - ``core_clk``
     - 1
     - 0 to 14

Beyond these registers, the three tests of the stop rule in ``ceq_ctrl`` (the issue of the next pass, the end of a group after a wait and the final flag of the status beat) compare with T where they tested for zero, and ``INFO`` gives map version 2. In the configuration record the threshold is the most significant field, ahead of the pass limit, so that every field of release 1.1 keeps its bit index. Register names carry that index, and the ECO matched registers by name. In release 1.2 the 14 new core flops joined the core chains at their heads, and the 26 new ring flops joined chain 15.

Release 1.2 was made as an ECO on release 1.1's routed layout. No cell that release 1.2 kept from release 1.1 moved, the new cells took free sites near their loads, and the outline, the pins and the power grid stayed as they were. While release 1.2 was current, the release 1.1 RTL was kept frozen so that its layout could still be rebuilt, and the release 1.2 changes to the RTL, the model and the testbench were carried as a patch to it. Release 1.3 folds that patch into the sources.

Release 1.3
-----------

Release 1.3 is a new base, built from RTL. It carries register map version 2 in its sources and spare cells spread by unit, so that the next change can be made on the metal and via layers alone, and it restores the core clock trunk. The function, the ports, the outline and every target are those of release 1.2. Release 1.2's new cells took free sites, so it changed the base layers and every mask. A block that has been taped out takes its late fixes as metal-only ECOs from spare cells that its base already holds, and releases 1.0 to 1.2 hold none.

The change threshold is now part of the RTL, the model, the testbench and the ring and model unit benches, and release 1.3 is synthesized, placed and routed from them. The ECO configuration with its limits and the ECO's scripts (the target netlist and the netlist update) are retired, because they could only make base-layer changes. The earlier releases are rebuilt from their own commits: release 1.2 with ``make functional-eco`` and release 1.1 with ``make final``, both at commit 16085a5, and release 1.0 at commit 5e9c32b.

The floorplan keeps release 1.1's core of 182.142 x 218.700 um by a setting of the flow, rather than sizing the core again from the larger scan netlist of map version 2, so that the abstract stays that of release 1.2. With about 11,500 um2 of scan-netlist cells and 10,065 um2 of macros, the starting utilization is 54.1%.

Spare cells
~~~~~~~~~~~

The spare cells are added right after global placement, in clusters that sit as compact groups in the rows. A unit's cells are its registers and SRAMs, found by their instance names, and the logic that feeds them, each gate going to the unit whose registers it reaches in the fewest levels. These cells are split into regions of equal count, one for about every 2,000 cells and at least one a unit, and a cluster is placed at the cell nearest the middle of each region. The ring and the control region hold more, because late changes land mostly in control.

.. list-table:: Clusters by unit
   :header-rows: 1
   :widths: 14 40 18 28

   * - Unit
     - Cells counted
     - Clusters
     - Gate whose clock and enable the spares take
   * - ``lane0`` to ``lane2``
     - ``ceq_lane`` (``g_lane[0]`` to ``g_lane[2]``)
     - 4 each
     - The lane's gate
   * - ``accum``
     - ``ceq_accum``
     - 3
     - ``u_accum_gate``
   * - ``coef``
     - ``ceq_coef_bcast``
     - 1
     - ``u_coef_gate``
   * - ``solver``
     - ``ceq_solver`` and the scratch
     - 18
     - ``u_solver_gate``
   * - ``ingest``
     - ``ceq_ingest`` and the bin buffers
     - 1
     - ``u_ingest_gate``
   * - ``fetch``
     - ``ceq_bin_fetch``
     - 1
     - ``u_fetch_gate``
   * - ``result``
     - ``ceq_result``
     - 1
     - The root gate
   * - ``store``
     - ``ceq_decision_store`` and the decision buffers
     - 1
     - ``u_store_gate``
   * - ``arbiter``
     - The cells that feed the matrix store, since ``ceq_mat_arbiter`` has no registers
     - 1
     - The root gate
   * - ``ctrl``
     - ``ceq_ctrl``
     - 1 standard, 1 control
     - ``u_ctrl_gate``
   * - ``cdc``
     - Core side of the crossings (``u_cdc_config``, ``u_cdc_status``), the core reset synchronizer, the wake and ``s_bin_tready`` flops
     - 1 standard, 1 control beside the configuration crossing
     - The root gate
   * - ``ring``
     - ``ceq_ring_node``, the ring reset synchronizer and the ring side of the crossings
     - 2 ring clusters, in the north band
     - The nearest ``ring_clk`` bank gate that clocks a register with a synchronous reset

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Cell
     - Master
     - Name
     - Standard
     - Ring
     - Control
   * - Input tie
     - TIELOx1
     - ``tie``
     - 1
     - 1
     - 1
   * - Clock gate
     - ICGx1
     - ``gate``
     - 1
     - 1
     - 1
   * - Scan flop
     - SDFHx1
     - ``flop0`` ...
     - 2
     - 8
     - 8
   * - Inverter
     - INVx1, INVx3
     - ``inv1``, ``inv3``
     - 2 + 2
     - 2 + 2
     - 2 + 2
   * - Buffer
     - BUFx2, BUFx4
     - ``buf2``, ``buf4``
     - 2 + 2
     - 2 + 2
     - 2 + 2
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - ``nand2``, ``nor2``
     - 2 + 2
     - 2 + 2
     - 4 + 4
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - ``aoi22``, ``oai22``
     - 1 + 1
     - 1 + 1
     - 2 + 2
   * - AND, OR
     - AND2x2, OR2x2
     - ``and2``, ``or2``
     - 1 + 1
     - 1 + 1
     - 1 + 1
   * - XOR, XNOR
     - XOR2x1, XNOR2x1
     - ``xor2``, ``xnor2``
     - 2 + 2
     - 2 + 2
     - 4 + 3
   * - Tie high, tie low
     - TIEHIx1, TIELOx1
     - ``tiehi``, ``tielo``
     - 1 + 1
     - 1 + 1
     - 1 + 1
   * - Total
     -
     -
     - 26
     - 32
     - 41

Every master is LVT (``_ASAP7_75t_L``), from the libraries that every reading of the flow, the timer and the equivalence check loads. The clock gate is the LVT twin of ``ceq_clock_gate``'s cell. An RVT cell in the layout would also bring the RVT implant layers into the abstract, which would then differ from release 1.2's, so the clock script moves the RTL's own clock gates that still stand on the RVT cell after the tree is built to the LVT twin as well. The 41 standard, 2 ring and 2 control clusters make 45 clusters and 1,212 cells, 1.49% of the placed cells, with 156.1 um2 or 1.30% of the standard-cell area at placement. A spare cell is named ``spare_<unit>_<index>_<function>``, with a copy number on the gates (``spare_solver_3_nand2_1``, ``spare_ring_0_flop5``, ``spare_ctrl_1_gate``). In ``ctrl`` and ``cdc`` the control cluster has index 1.

The cluster's input tie holds every spare gate input and the functional input of every spare flop low, and no spare output is read. The spare flops have their scan enable on ``scan_en`` and are in the scan chains. The cluster's clock gate clocks its flops. Its clock is the gated clock of its unit's gate, so that it hangs where the unit's register-bank gates hang, and its enable is the enable net of that gate. ``result``, ``arbiter`` and ``cdc`` have no gate of their own and take the root gate's. The ring has no gate of its own, so the ring's spare gates hang on ``ring_clk`` beside the nearest ``ring_clk`` bank gate that clocks a register with a synchronous reset, and take its enable. Such a gate must open in reset, so the ring's spare flops clear there too, and the equivalence check finds their next state decided. The spare flops therefore have a clock in every mode, so that the clock check, the leaf balance and the hold repair treat them like any other flop. They are clocked in reset, when every gate is forced open, and clear through their tied input, and they stop at idle with their unit, so that at idle they add little beyond their leakage. The input ties and the combinational spares are dont_touch. The spare flops and clock gates are left free for the tree builder, which may size them but must not remove them.

The spares serve a metal-only change of about one 13-bit register with its comparison and multiplexer terms in any one place, on either clock. The two ring clusters hold 16 ``ring_clk`` flops under two gates, and the two control clusters, beside the sequencer and the configuration crossing, hold 16 core flops and about 60 gates, 14 of them XOR or XNOR. A change as wide as release 1.2's (40 flops, 3 clock gates and about 300 gates) still needs a base-layer ECO. A metal-only change cuts a spare gate's enable off its unit's enable and gives it the new one, and repairs hold with spare buffers alone. The integration notes give the rules for using a cluster, reset included. The flow has no metal-only ECO step yet.

The spare flops add 98 flops to the core chains (two in each standard cluster and eight in each control cluster) and 16 to chain 15 (section Modes and scan).

Clock trunk
~~~~~~~~~~~

In release 1.1 the tree builder gave the trunk's first buffer a BUFx3, and a later legalization moved the root gate 15 um farther from the pin, so the trunk was slower than release 1.0's. Release 1.3 holds the root gate where it is legalized and sizes and places the first buffer itself (section Physical design).

The pins are those of release 1.1. The pin placer places them from the netlist, and the larger netlist of map version 2 moved them, so the floorplan now places each signal pin at the shape that a list generated from release 1.1's final DEF gives (``flow/pins.tcl``, written by ``flow/pin_list.py``).

Release 1.4
-----------

Release 1.4 adds the no-progress stop of register map version 3 and is made as a metal-only ECO on release 1.3's routed layout, from the spare cells that release 1.3 holds. On noisy captures the decisions near a slicer boundary can flip back and forth, so the change count stops falling well above any useful threshold and the group runs to the pass limit. With bit 0 of ``STOP`` (address 0x03) set, a group also ends after pass p, for p at least 2, when the change count of pass p is at least that of pass p-1 (interface, section Passes and the stop rule). With ``STOP`` at 0 the engine behaves exactly as release 1.3. The status beat, ``STATUS``, ``CHANGES``, the streams and their order are unchanged, and ``INFO`` gives map version 3.

The change adds 17 flops, all of them spare flops of release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 16 28 6 20

   * - Register
     - Unit
     - Clock
     - Flops
     - Spare flops
   * - ``STOP``, cleared by the ring reset
     - ``ceq_ring_node``
     - ``ring_clk``
     - 1
     - ``spare_ring_0_flop0``
   * - ``snapshot_stop``, beside the configuration snapshot and like it without a reset
     - ``ceq_cdc_config``
     - ``ring_clk``
     - 1
     - ``spare_ring_1_flop0``
   * - ``group_stop``, the core's copy
     - ``ceq_cdc_config``
     - ``core_clk`` behind the root gate
     - 1
     - ``spare_cdc_0_flop0``
   * - ``previous_changes``, the count of the last compared pass
     - ``ceq_ctrl``
     - ``core_clk`` behind the sequencer gate
     - 13
     - ``spare_ctrl_0_flop0`` and ``flop1``, ``spare_ctrl_1_flop0`` to ``flop7``, ``spare_cdc_1_flop0`` to ``flop2``
   * - ``no_progress``, the count of that pass at least the previous one
     - ``ceq_ctrl``
     - ``core_clk`` behind the sequencer gate
     - 1
     - ``spare_cdc_1_flop3``

``STOP`` travels on signals of its own, so no existing register's name or bit index moves. It is copied into the snapshot at the same ``ring_clk`` edge as the rest of the configuration, and into the core's copy when the transfer finishes. The core's copy is clocked behind the root gate, where the crossing's spare flops hang, rather than on the free-running clock of the other configuration registers. The root gate stays open while a transfer is requested or under way, so a copy is complete, ``STOP`` included, whenever ``config_valid`` rises, even for a group that is discarded before its transfer ends or a transfer that waits for a ring reset. An assertion in ``ceq_engine`` holds that the root gate is open at that edge.

``previous_changes`` and ``no_progress`` are loaded once, when a pass has been compared (``pass_done``): the flag takes whether the pass's count is at least ``previous_changes``, and ``previous_changes`` takes the pass's count. Both clear in reset. The three tests of the stop rule read the flag through the threshold: with ``STOP`` and the flag set, the threshold that the tests compare with is all ones, which every count meets, so the end after a wait and the status beat's final bit end the group as the threshold would. A pass changes at most 4,096 decisions, so the saturated threshold is never exceeded. The early issue of the next pass reads ``STOP`` directly. Pass 1 still goes on early, and from pass 2 on the sequencer waits until pass p has been compared before it issues pass p+1. The flag read at the end of pass 1 belongs to the previous group, but the tests read the threshold only from pass 2 on. An assertion in ``ceq_ctrl`` holds that, with the rule enabled, a status beat of pass 2 or later is offered while its pass is the last compared one, so that the flag belongs to it.

The wait costs each pass after the second the time from its predecessor's last round to that round's comparison, two rounds or 32 cycles. That is 0.59% of a pass of 64 symbols, and the sustained rate, which ``workload`` measures with ``STOP`` at 0, is unchanged. The bench phase ``stop_wait`` of the run ``passes`` measures it on one group of five passes with the rule off and on (27,345 and 27,441 cycles) and fails if a wait costs more than two rounds.

The sources are those of release 1.3. The change to the RTL, the model, the testbench and the ring and model unit benches is the patch ``eco/stop.patch``, which make applies to a copy of them in ``build/ceq_engine_meco/source``. The patched copy's synthesis is the reference of the ECO's equivalence check and never its netlist.

Metal-only ECO
~~~~~~~~~~~~~~

``make metal-eco`` builds release 1.3's final database from ``rtl/`` and then, in ``build/ceq_engine_meco/``, makes the change as point edits on that netlist (``flow/stop_edits.tcl``). Each edit finds its nets by walking from a register that they feed, checking each cell's kind on the way, and gives each new gate the nearest free spare of its function. The step stops and names the gate when no such spare lies within 90 um. No cell is added, removed, moved or resized, and no filler is touched. Cells that the change leaves dead stay placed with their outputs disconnected. The touched nets lose their wires and are routed again, incrementally, on M2 to M7. The new nets keep twice the layer spacing, because a long new net beside a weakly driven clock net of the tree delayed 156 clock pins by 11 ps through coupling in a first route.

The edits are these:

- ``STOP``: the decode of address 0x03 from the nets of ``CONTROL``'s decode, the write enable with the ring reset into a ring cluster's gate, and the data of ``CONTROL`` bit 0 after its reset term, so that it takes that path's hold delay.
- The read and write response of ``STOP`` on bit 0 and ``INFO`` bit 16, each joined into the input of its ``ring_out_data`` register.
- The snapshot of ``STOP`` with its hold term (its own output where the snapshot's enable is low) and the load or the ring reset as its gate's enable, and the core's copy under the enable of the configuration's own gate.
- ``previous_changes`` and ``no_progress`` with their reset terms. The gates of the sequencer's clusters open when a pass has been compared or in reset. The crossing cluster that holds the top three bits and the flag hangs on the root gate, which does not close on the stall, so its gate also takes the sequencer gate's enable.
- The comparison: the carry out of the count plus the complement of the previous count plus 1, twelve majority stages in alternating AOI22 and OAI22 with an XOR or XNOR each, written by hand. The stages read the count from its register, not from the reset term of the previous count's input, which would put the reset tree ahead of the chain.
- The early issue gated by ``STOP``, at the one gate that reads the threshold comparison.
- The threshold: each of its 13 bits is ORed with ``STOP`` and the flag by a NAND2 on the register's inverted output, which takes the loads of the bit's inverter. The 13 inverters are left dead.

Every re-used spare gate keeps an OR with its reset in the enable, so that its cluster's unused flops still clear in reset and the equivalence check can decide them. A used flop whose register holds through reset takes a hold term on its input, and a register that clears in reset an AND with the reset.

The mapping uses 110 spare cells: 17 flops, 6 clock gates and 87 logic gates (19 NOR2, 18 NAND2, 17 inverters, 8 AOI22, 6 OAI22, 6 XOR2, 6 XNOR2, 5 OR2, 1 AND2 and 1 buffer), from 10 clusters:

.. list-table::
   :header-rows: 1
   :widths: 40 12

   * - Cluster
     - Cells used
   * - ``ctrl_1`` (control cluster of the sequencer)
     - 32
   * - ``cdc_1`` (control cluster of the crossing)
     - 21
   * - ``ctrl_0``
     - 17
   * - ``result_0``
     - 11
   * - ``cdc_0``
     - 10
   * - ``ring_0``
     - 7
   * - ``coef_0``
     - 5
   * - ``ring_1``
     - 5
   * - ``solver_0``, ``solver_17``
     - 1 each

On the placed spares, before any route, the comparison's path from ``compare_changes[0]`` to the flag has 35.4 ps of setup slack at SS on estimated wires, against the 889 ps period less setup, uncertainty and the derates. Routed, it has 156.0 ps. The spare flops keep their scan connections, so the chains keep release 1.3's lengths.

Surviving mutants
-----------------

The sign-off mutation run leaves three mutants that no bench run kills: 91, 102 and 108. ``make proofs`` proves each one equivalent on the cone of the unit that it changes, under the assumptions below, by k-induction on Yices. The same proofs also pass on Z3 (``PROOF_SOLVER=z3``).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why the ports do not see it
   * - 91
     - Lane 0 writes its staged decision in every cycle, not only in the slice cycle
     - The extra writes repeat the value of the last slice cycle, because the slicer's inputs are held until the next stream starts. After a lane restarts, the one entry that can be spoiled is written again before a valid vector reads it
   * - 108
     - Lane 0 clears bit 3 of its slice limit in every cycle without a stream start
     - The slicer uses the limit only in the cycle after a stream start, when the bit is intact. After a restart, the one decision sliced with the bit cleared belongs to no vector and is written again before it is read
   * - 102
     - The fetch clock gate is not forced open during the core reset
     - The fetch misses at most the first reset edge, while the stall is still set. It clears its capture flag at the second edge and writes the same bins as the original, and the other state that it keeps is rewritten by the next read before use

The lane proofs compare the mutated lane with the original on the lane's ports, from one power-up state. They assume that every lane edge outside reset comes while the lane asks for its clock, and that the round count advances by one between lane edges while the lane holds a vector. They show that the descriptors and the activity are always equal, and that the vector, its decisions and its products are equal whenever the descriptor is valid, which is the only time the accumulator, the decision store and the result stage read them. Lanes 1 and 2 of the mutant engine are the original lane register for register.

The fetch proof takes the fetch, its gate enable as written in each engine, and the read registers of the bin buffers. It assumes that a reset lasts at least two edges, that the stall is clear after an edge in reset, and that no bin buffer is written while the fetch reads it. It shows that the fetch's activity, reads and buffer enables are equal outside reset, and that its bins are equal except in the cycle after the first reset edge, when no lane takes bins.

The assumptions follow from the clock gates and the group sequence, but at the engine level they are argued, not proved. ``make proofs`` also checks them as assertions bound into the engine over the twelve runs of the top testbench. The proofs hold for functional operation, with ``scan_en`` low. The equivalence checker gives no answer for these mutants on the whole block within its budget (``make proofs-ports``).

Release 1.5
-----------

Release 1.5 is a third base, built from RTL with register map version 3 in its sources, and closed with the core clock at 800 ps (1,250 MHz) at SS, 0.63 V, 100 C, with the same OCV, uncertainty and hold corner as before. The one database is sold in two speed grades: ``ceq_engine`` is signed off at 889 ps and ``ceq_engine_1250`` at 800 ps. The function of map version 3, the ports, the outline of 41,585 um2, the pins, the LEF abstract, the ring clock of 250 MHz, scan shift at 100 MHz and the spare clusters are those of release 1.4. Release 1.4's patch is part of the RTL, the model, the testbench and the unit benches, so ``rtl/`` equals release 1.4's patched copy, and the metal-only configuration is retired. Release 1.4 is rebuilt from its own commit with ``make metal-eco``.

Speed grades
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``ceq_engine``
     - ``ceq_engine_1250``
   * - ``core_clk`` period at SS
     - 889 ps
     - 800 ps
   * - Crossing and reset bounds (set_max_delay)
     - 889 ps
     - 800 ps
   * - Scan ports in ``func`` (30% of the period)
     - 266.7 ps
     - 240 ps
   * - Port budgets of the bin and result streams and the ring
     - as released, in ps
     - the same values
   * - ``ring_clk``, scan shift
     - 4 ns, 10 ns
     - 4 ns, 10 ns

The functional constraints are one file, and the core period is set once per grade (``CORE_PERIOD``, in ps), by each sign-off configuration for its grade and by the flow for the layout. The port budgets keep their absolute values, because they stand for the capture fabric's and the DMA's wiring, not for a share of the cycle. The design description of the 800 ps grade differs from the block's in its core clock alone, so that the workload, power, drop and idle figures of that grade are measured at 800 ps.

Budget at 800 ps
~~~~~~~~~~~~~~~~

At SS the 800 ps cycle loses 25 ps to uncertainty, about 20 ps to OCV on the non-common clock path and about 25 ps to setup. With the 5% derate, a stage must fit ``1.05 (72 + logic)`` within 730 ps, which leaves about 623 ps of logic after a LVT scan flop's clock to output and about 640 ps after an SLVT one. The lanes' three-stage multiply-accumulate and the solver's two-stage products keep their stages: the worst register-to-register paths carry 604 to 646 ps of cells, most of them SLVT, and meet with about 43 ps to spare in the flow's own timing of the routed layout. The worst paths of all start at the result stream's ``m_res_tready``, whose input budget of 445 ps keeps its absolute value, so that 89 ps less cycle leaves it about 355 ps: into a clock gate's enable with +39.4 ps and into the result stage with +41.4 ps. No register is added in the RTL, so the stage counts, the solver schedule of 160 cycles a subcarrier, ``lane_cycles_per_vector`` and the stop rule's comparison cycle are those of release 1.4.

The outline and the abstract stay, so the scan netlist at the floorplan must stay within 54% of release 1.3's core of 39,834 um2, within half a point, which allows at most about 11,645 um2 of standard cells beside the macros' 10,065 um2. The first 800 ps synthesis gave 11,479.5 um2 (54.1%), and with the clock-only inverters barred from data nets it gives 11,515.1 um2 (54.2%). SLVT is given by slack within the share of 25% of cells, planned at most 20%.

SRAM clock schedule at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule keeps its leads (three on the bin buffers, the matrix store and both scratch ports, one on the decision buffers), because at 800 ps the inputs of every macro keep their setup and no input needs the lead changed. The decision buffers' address, enable and write data start at the sequencer's cycle count, and at 889 ps on release 1.3's layout they had +59.6 and +63.9 ps, which the repair at 800 ps turns into +71.2 and +82.1 ps by sizing and SLVT on those paths. They are therefore not decoded a cycle early.

.. list-table:: Schedule on the release 1.5 layout at 800 ps (flow parasitics), in ps
   :header-rows: 1
   :widths: 18 8 18 10 10 14 12 10

   * - Macro
     - Leads
     - Offset against the median launching flop, SS / TT / FF
     - Setup into, SS
     - Hold into, FF
     - Hold out of, SS / TT / FF
     - Port gate enable setup, SS
     - Hold buffers on its inputs
   * - ``u_bin_buf[0..3]``
     - 3
     - -54.6 to -57.1 / -35.7 to -36.9 / -25.9 to -26.6
     - +162.6 to +187.5
     - +16.5 to +19.4
     - +175.2 / +178.6 / +177.9 or more
     - +114.6 or more
     - 205 to 239 each
   * - ``u_mat_store``
     - 3
     - -43.9 / -34.9 / -30.5
     - +88.5
     - +17.3
     - +99.8 / +124.1 / +135.0
     - +76.2
     - 0
   * - ``u_scratch`` (both ports)
     - 3
     - -47.7 to -49.0 / -35.7 to -37.3 / -29.4 to -30.8
     - +163.6
     - +16.4
     - +140.0 / +151.3 / +154.3
     - +126.8 (read), +148.2 (write)
     - 83
   * - ``u_dec_buf[0..1]``
     - 1
     - -34.9 to -37.9 / -23.3 to -26.0 / -16.6 to -19.0
     - +71.2, +82.1
     - +30.2, +16.0
     - +140.5 / +156.1 / +163.2 or more
     - +103.7 or more
     - 0

The figures come from ``make paths`` on the release 1.5 layout (sections SRAM paths, SRAM clock arrival and gating checks), and the SRAM side of each rests on the macros' typical-only views.

Release 1.6
-----------

Release 1.6 is a fourth base, built from RTL, which mends three faults of release 1.5 and adds nothing else. Register map version 3, the ports, the pins, the outline, the LEF abstract, both speed grades and every target are those of release 1.5.

- Ingest runs through the result stall, while the sequencer is held and can hold ``group_end`` high for a whole stall. Ingest therefore gives each group a one-bit tag as it arms it, the sequencer keeps the tag of the group that it takes and returns it as ``end_tag``, and ingest ends only the group whose tag matches, in ``LOADED``, in ``DRAIN`` and in its ``ended`` flag. The sequencer leaves ``ENDED`` once ingest no longer holds the group that ended, and then takes the next one. A group taken whole behind a waiting final status beat is processed once the DMA takes that beat.
- The configuration crossing reports a transfer that is requested or under way (``config_busy``), and the root gate stays open for it (section Release 1.4).
- Each reset synchronizer registers its assertion, the constraints bound each reset to its gated handshake outputs within the period less the port's budget, and the status crossing acknowledges one ``ring_clk`` edge after its update (section Clocks, resets and power). The reset path check (``make reset-paths``) fails where a reset reaches a register outside its synchronizer within the cycle of its assertion, or a gated output outside its bound.

The mends add two tag flops and the status crossing's ``updated`` flop, and each synchronizer's second stage is a scan flop, so the chains hold 16,086 flops against release 1.5's 16,081 (section Modes and scan). The synthesized netlist has 75,283 cells (release 1.5: 75,734), and the layout closes at 800 ps with the flow of release 1.5 unchanged.

Physical design
---------------

The die is a rectangle 1.2 times as tall as it is wide, sized so that the scan netlist's cell area plus the macro area is 54% of the core. Seen from above with north up, the core has three zones from west to east.

1. The bin buffers in two columns of two. The west column is flush with the core edge and mirrored so that its pins face east, and the east column faces west, with a 14 um channel between them for the ingest write registers and the fetch read registers. The bin ports spread along the west edge, each antenna's bits level with its buffer.
2. The lanes, stacked north to south, with the central band (coefficient registers, accumulator, sequencer) at mid-height.
3. The decision buffers with their pins facing west toward the lanes, then the solver with its scratch beside the matrix store, and the result stage along the east edge. The ring node and the crossings sit in a band along the north edge.

Each macro's pin edge keeps a 10 um channel clear of other macros for the SRAM input hold buffers, and every macro has a 2 um halo. Signals use M1 to M7. Power uses M1 and M2 rails, M5, M6 and M7 straps shared with signals, and M8 and M9 for power alone. M6 and M8 both run horizontally, so M7 straps join the M8 mesh to the M6 straps at every crossing. The block's VDD and VSS pins are its M9 straps. Each macro's M4 supply pins are joined by M5 straps over the macro. Each SRAM counts 2.5 mW while active for power and drop.

The ``core_clk`` tree starts at the pin in the middle of the south edge. Its trunk runs north to the root gate, which the clock script places in the central band straight above the pin, and from the root gate the tree branches to the three zones. The root gate is held where it is legalized, so that no later placement step moves it off the trunk. The trunk's first buffer is placed midway between the pin and the root gate and sized at SS on estimated wires. The clock script times BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f in turn by the arrival at the root gate and keeps the fastest. That buffer is then dont_touch and held in place, so the later repair leaves it as chosen. SRAM clock pins hang on the register tree behind their own gates, on the schedule below. The first targets are about 300 ps of insertion delay and 30 ps of skew, with port registers within 30 ps of the mean arrival. The tree builder places the unit and leaf gates with a skew bound, and after routing the leaf drivers of the registers at either end of the arrival spread at SS are swapped between LVT and SLVT. The two flavours share footprint and pins, so the swap moves a leaf by a few picoseconds without new routing. Where a leaf was swapped already, the swap climbs the tree to the first cell whose registers all lie on the same side of the median, one swap a branch a round. LVT is the slowest flavour in use, so a branch that is early on LVT cells cannot be slowed by a swap. Each leaf driver whose registers all lie below the median and more than the skew target ahead of the latest then gets one LVT buffer ahead of its clock input, placed and routed in an edit session on the routed layout.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Each macro clock pin is driven by its port gate and one buffer that the tree builder adds. The pins stay on their gates while the tree is built, so the builder counts the gate and its buffer and balances the pin with the registers. In release 1.0 the pins were set aside during the build, and each macro was then clocked one gate after the registers that feed it, 8 to 32 ps at FF and 28 to 79 ps at SS against the median launching flop. That cost about six hold buffers on every SRAM input against the macros' 50 ps hold time.

The macros are then scheduled ahead of their registers. While the tree is built, each port gate's clock is led by buffers (BUFx2, LVT) that the builder counts as part of the pin's path, and these are taken out once the tree stands, so that the pin arrives about their delay early. The bin buffers, the matrix store and both scratch ports take three leads, and the decision buffers one. Both scratch ports take the same count, so a read and a write in one cycle keep their order.

The lead is limited by four checks, each taken from the release 1.0 figures and then confirmed on the release 1.1 layout.

- Setup into the macro at SS loses the lead, less the hold buffers that the lead makes unnecessary. In release 1.0 the bin buffers had +260 ps, the scratch +238 ps, the matrix store +98 ps and the decision buffers +42.5 and +42.8 ps, the last with seven and nine hold buffers on their address paths. The decision buffers therefore take only one lead.
- Hold out of the macro loses the lead, at every corner. The macros' views give the same early clock to output (196 ps) at SS as at FF, while the lead is largest at SS.
- The enable of each port gate carries the stall and is checked at the gate's clock pin, which now sits the lead plus the gate and its buffer (about 140 ps at SS) ahead of the registers.
- Setup out of the macro gains the lead, and needs no limit.

.. list-table:: Schedule on the release 1.1 layout (flow parasitics), in ps
   :header-rows: 1
   :widths: 18 10 16 10 10 12 12 12

   * - Macro
     - Leads
     - Offset against the median launching flop, SS / TT / FF
     - Setup into, SS
     - Hold into, FF
     - Hold out of, SS / TT / FF
     - Port gate enable setup, SS
     - Hold buffers on its inputs
   * - ``u_bin_buf[0..3]``
     - 3
     - -49 to -53 / -37 to -39 / -30 to -31
     - +239.6 to +252.3
     - +10.7 to +16.7
     - +153 / +161 / +162 or more
     - +176.9 or more
     - 111 to 165 each
   * - ``u_mat_store``
     - 3
     - -51.9 / -38.9 / -31.5
     - +129.9
     - +17.1
     - +92.4 / +119.1 / +133.2
     - +150.2
     - 0
   * - ``u_scratch`` (both ports)
     - 3
     - -51.9 to -53.8 / -37.3 to -38.4 / -29.8 to -30.0
     - +186.1
     - +19.4
     - +135.5 / +149.5 / +156.4
     - +164.6 (read), +192.1 (write)
     - 153
   * - ``u_dec_buf[0..1]``
     - 1
     - -11.0 to -16.6 / -7.5 to -13.1 / -6.0 to -11.5
     - +69.9, +72.5
     - +16.0, +19.2
     - +171.6 / +178.2 / +177.8 or more
     - +209.8 or more
     - 3 and 4

A fourth lead on the bin buffers, the matrix store and the scratch was tried. It saved 306 more hold buffers, but took the worst port gate enable setup at SS from +150 to +112 ps and the setup into the matrix store from +130 to +95 ps, and the flow's setup at SS read 5 ps less. Three leads were kept. The figures come from ``make paths`` on the release 1.1 layout (sections SRAM paths, SRAM clock arrival and gating checks), and the SRAM side of each rests on the macros' typical-only views.

Budgets
-------

At the slow corner the 889 ps cycle loses 25 ps to uncertainty, about 20 ps to OCV on the non-common clock path and about 25 ps to setup. With the 5% derate on data cells and nets, a stage must fit ``1.05 (72 + logic)`` within 819 ps, which leaves about 705 ps of logic after a scan flop's clock-to-output. The lane's complex multiply-accumulate therefore takes three stages and the solver's 18x18 products two. Bin inputs are registered in the west channel, and ``s_bin_tready`` and the result stream come from flops beside their pins.
