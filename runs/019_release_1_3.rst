Release 1.3: a second base from RTL, with spare cells by unit and the core trunk restored
=========================================================================================

Release 1.3 is built from RTL that carries register map version 2, with 45 clusters of spare cells placed by unit, the root gate held and the trunk's first buffer sized. Its final DEF is d9d7dc20, built from commit 9db3662 by ``make final``. The outline, the pins and the abstract are release 1.2's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran, and the verdict
   * - 019
     - 78ebc92 to bcc90c4
     - Group runs of the sign-off on the first layouts with spares in the working checkout (``--only`` with structure, rtl, equiv, crossings, slack, electrical, placement and more), each with its own ``--out``, the own checks and views of the same layouts, and two clean clones' ``make signoff``: at 2ec41d5 it stopped at the SS view's check, and at bcc90c4, where that check no longer stops the sign-off, at the floorplan check's chain tracer. The faults that they found are listed below, each mended before the next try.
   * - 020
     - 9db3662
     - A clean clone's ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: every stage built from the RTL to DEF d9d7dc20, the views written and checked (one view check missed, below), every own check passed (floorplan 60 of 60, clock tree at SS, TT and FF, scan shift on 16 of 16 chains, four-state reset, SLVT 5.8%, idle 1.96%), then SIGNOFF PASS for ``ceq_engine``, 28 groups, with the record written (15 figures). 102 minutes.
   * - 021
     - 2ec41d5, working tree
     - ``signoff run signoff/ceq_engine.toml -j 4 --record --only bench,size,layout,routing,power,slack,constrained,exceptions,sdc`` on DEF d9d7dc20, to record the main figures before run 020 had written them: 12 groups passed, 15 figures written. 15 minutes.
   * - 022
     - bcc90c4, working tree
     - ``signoff run signoff/ceq_engine.toml -j 4 --release`` on DEF d9d7dc20 with run 021's record, beside run 020: SIGNOFF PASS, 29 groups, record 17 of 17 compared, nothing open. 86 minutes.

Runs 021 and 022 ran in the working checkout, at commits 2ec41d5 and bcc90c4, on the layout that run 020 rebuilt to the same DEF. Their sign-off inputs are those of 9db3662: the commits between change documents, the make include's call of the view checks and two chain tracers of the own checks. The ``runs/signoff.csv`` that run 020 wrote equals the one that run 021 wrote line for line, so run 022 compared the release layout with run 020's record.

Sources and testbench
---------------------

Release 1.2's patch is folded into ``rtl/``, ``model/``, ``tb/`` and the ring and model unit benches (78ebc92), and ``rtl/`` and ``model/`` equal the locked copies (lock group, 3 of 3). Synthesis gives 75,764 cells, as release 1.2's patched synthesis did. The ECO configuration, its limits and the ECO's scripts are retired, since they could change only the base layers (review finding 33). Release 1.2 is rebuilt at commit 16085a5 with ``make functional-eco``.

The testbench keeps twelve runs. The six threshold runs are phases at the end of ``passes`` (``threshold_passes``, ``threshold_high``, ``threshold_issue``), ``ring`` (``threshold_written``, ``control_ones``) and ``resets`` (``threshold_reset``), each starting from a drained engine with the run's defaults and its own seed, so that each phase builds the groups of its old run. ``doc/testbench.rst`` maps the eighteen old runs to the twelve and gives ``make bench-mutations``: twelve mutations of the threshold's RTL, each seen to fail in every regrouped run that holds a part that caught it in release 1.2 (12 of 12, and the self-test's three planted cases reported). The twelve runs take 13.0 s of simulation in the sign-off bench (limit 40 s), ``lane_cycles_per_vector`` is 16.024 with no beat lost, coverage is 99.03% of lines and 97.24% of branches, and the mutants 100% and 85%, with the same survivors 91, 102 and 108 that ``make proofs`` covers, all now at the release bars.

Spare cells
-----------

``flow/spares.tcl`` runs right after global placement. It names each register and SRAM by unit from its instance name, gives every gate to the unit of the nearest register or SRAM in its fan-out, splits each unit's cells into regions of about 2,000 and puts a cluster at the cell nearest the middle of each region:

.. code-block:: text

   spares: lane0      7916 cells, 4 clusters
   spares: lane1      7782 cells, 4 clusters
   spares: lane2      7899 cells, 4 clusters
   spares: accum      5324 cells, 3 clusters
   spares: coef       1699 cells, 1 clusters
   spares: solver    36616 cells, 18 clusters
   spares: ingest     1279 cells, 1 clusters
   spares: fetch       947 cells, 1 clusters
   spares: result     2017 cells, 1 clusters
   spares: store      1920 cells, 1 clusters
   spares: arbiter     803 cells, 1 clusters
   spares: ctrl       1401 cells, 1 clusters
   spares: cdc         699 cells, 1 clusters
   spares: ring        803 cells, 2 clusters
   spares: 45 clusters, 1212 cells (1.49% of 81224), 156.1 um2 (1.30% of 12034.7 um2 of standard cells)

The control region adds a cluster of eight flops and 31 gates (its tie-high and tie-low among them) beside the sequencer and another beside the configuration crossing's core side, and the ring's two clusters hold eight flops each. The spare list of the final layout (``build/ceq_engine/views/ceq_engine_spares.csv``) gives by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Cells
     - Flops
   * - ``lane0``, ``lane1``, ``lane2``
     - 4 each
     - 104 each
     - 8 each
   * - ``accum``
     - 3
     - 78
     - 6
   * - ``solver``
     - 18
     - 468
     - 36
   * - ``coef``, ``ingest``, ``fetch``, ``result``, ``store``, ``arbiter``
     - 1 each
     - 26 each
     - 2 each
   * - ``ctrl``, ``cdc``
     - 2 each
     - 67 each
     - 10 each
   * - ``ring`` (``ring_clk``)
     - 2
     - 64
     - 16

That is 1,148 cells on ``core_clk`` and 64 on ``ring_clk``, 157.1 um2 in the final layout: 1.40% of its 86,548 cells and 1.24% of its 12,659 um2 of standard cells. The tree builder and the repair resized 4 of the 45 spare gates (2 ICGx2 and 2 ICGx8DC, SLVT) and one spare flop (SDFHx4), which the list gives as they stand. The spare flops put every core chain at 1,051 or 1,052 flops and chain 15 at 297 (release 1.2: 1,044 or 1,045, and 281), so a pattern shifts in 1,052 cycles, 10.52 us at 100 MHz. The picture ``doc/layout_routed.png`` frames each cluster in white (``make picture-routed``, ``flow/mark_spares.py``).

The own power check gives idle at 0.635 mW, 1.96% of the full load's 32.46 mW, against release 1.2's 0.580 mW and 1.76% (limit 12%). The spare flops stop with their units, so what they add at idle is their leakage. That and the new tree were not measured apart.

Faults found on the way (run 019)
---------------------------------

- The cluster's input tie and its net had one name, ``spare_<unit>_<index>_inputs``, and the sign-off's netlist reader stopped on the final netlist ("Cannot add cell ... because a signal with the same name was already created"), so the rtl, structure, crossings and equiv groups gave errors. The tie is now ``_tie`` and its net ``_inputs``.
- The equivalence group found one ring spare flop's next state undecided (``spare_ring_1_flop3``), because its gate tapped a ring gate that does not open in reset. The ring's spare gates now tap the nearest ``ring_clk`` gate that clocks a register with a synchronous reset, and the equivalence group passes.
- The abstract differed from release 1.2's: the pin placer moved the pins for the larger netlist, and the clock gates on the RTL's RVT cell (the spare gates, and two of the RTL's own gates that the repair had left on it) brought the RVT implant layers into the obstructions. The floorplan now places each pin from ``flow/pins.tcl``, generated by ``flow/pin_list.py`` from release 1.1's final DEF, every spare gate is LVT, and the clock script moves the RTL's gates still on the RVT cell to the LVT twin after the tree (2 gates). ``make views`` now compares the abstract with the released one by its digest (``tests/cases/views/released_abstract.sha256``, seen to fail on a damaged copy).
- On the tree of the released pins the leaf balance stopped at 33.5 ps of spread, with the earliest registers (the ingest's) behind LVT gates and buffers that no swap can slow, and the own clock check failed at SS with 33.2 ps of skew. The balance now climbs the tree where a leaf was swapped already and then puts one LVT buffer ahead of each leaf driver whose registers all lie early (10 buffers, spread 25.2 ps).
- That layout's own setup at SS was +29.8 ps on a lane path whose capture clock arrived 52 ps before its launch clock. The routed repair now takes setup up to 40 ps (+45.2 ps own, +49.5 ps at sign-off).
- That repair split shift hops with clock inverters used as data inverters (CKINVDCx20, in pairs), and the chain tracers of the floorplan and scan checks followed only ``INV`` cells, so both reported a chain cut after ``g_lane[0].u_lane.cross_imag_digits[5]``. The scan simulation shifted every chain without a mismatch. The tracers now follow ``CKINV`` cells too (9db3662), and their self-tests still fail on their planted faults.

Clock trunk and tree
--------------------

The clock script holds the root gate where it is legalized, at (95.1, 111.5) um straight above the pin, and tries five buffers as the trunk's first one, placed midway, timed at SS by the arrival at the root gate on estimated wires:

.. code-block:: text

   root gate held at 95.1 111.5 um
   trunk buffer BUFx4_ASAP7_75t_L: root gate reached at 107.8 ps
   trunk buffer BUFx6f_ASAP7_75t_L: root gate reached at 91.1 ps
   trunk buffer BUFx8_ASAP7_75t_L: root gate reached at 98.1 ps
   trunk buffer BUFx12_ASAP7_75t_L: root gate reached at 96.3 ps
   trunk buffer BUFx16f_ASAP7_75t_L: root gate reached at 92.4 ps
   trunk buffer BUFx6f_ASAP7_75t_L, root gate reached at 91.1 ps at SS

The insertion at SS by part, midway between early and late (``make paths``, section 6 of ``runs/020_paths.txt``), against release 1.1 (``runs/012_paths.txt``) and against the same flow with the line that adds the spares taken out of ``flow/place.tcl`` (a trial from commit bcc90c4, final DEF a8bb5df4):

.. list-table::
   :header-rows: 1

   * - Part, mean, ps
     - Release 1.1
     - Release 1.3
     - Release 1.3 flow without spares
   * - Pin to root gate
     - 96.5
     - 80.1
     - 79.6
   * - Root gate
     - 22.7
     - 18.5
     - 22.5
   * - Unit gates
     - 20.8
     - 24.3
     - 22.8
   * - Clock buffers
     - 163.9
     - 191.0
     - 180.1
   * - Other wires
     - 20.9
     - 25.4
     - 20.4
   * - Leaf gate and net
     - 20.3
     - 20.7
     - 20.5
   * - Total
     - 345.2
     - 359.9
     - 346.0
   * - Buffer levels below the root gate
     - 5.50
     - 6.08
     - 5.35

The trunk takes 80.1 ps, against release 1.1's 96.5 ps and release 1.0's 82.2 ps. The core insertion at SS is 359.9 ps, 26.3 ps over release 1.0's 333.6 ps, and the difference lies below the root gate: the tree there takes 279.8 ps against 251.4 ps in release 1.0. The same flow without spares gives 346.0 ps, so the spare gates and flops, as sinks of the unit gates' trees, cost 13.9 ps and 0.7 buffer levels on average. The rest, 266.4 ps below the root gate against 251.4 ps, is the tree that the builder made for the map version 2 netlist and its placement. The own clock check passed at every corner:

.. code-block:: text

   ok    core_clk skew            25.2 ps at ss (at most 30)     core_clk insertion 359.9 ps mean at ss
   ok    core_clk skew            22.7 ps at tt (at most 30)     core_clk insertion 265.3 ps mean at tt
   ok    core_clk skew            27.3 ps at ff (at most 30)     core_clk insertion 212.7 ps mean at ff
   ok    ring_clk skew             5.0 ps at ss, 5.6 at tt, 7.2 at ff; insertion 203.3, 151.7, 122.4 ps

The ring tree's skew is back under release 1.1's 7.3 ps at SS (release 1.2: 18.0 ps). Its insertion rose from 120.9 to 203.3 ps, with five buffer levels below the port where release 1.1's tree had three (``make paths``). No limit binds the ring's insertion, and the port budgets follow the tree.

Sign-off
--------

Run 020's sign-off, four jobs, the mutant group the longest at 86 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 209 s
   PASS  slack        42 of 42 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 1165 s
   PASS  power        4 of 4 items passed, 1263 s
   PASS  ir           2 of 2 items passed, 1809 s
   PASS  coverage     3 of 3 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 4835 s
   PASS  drc          3 of 3 items passed, 4930 s
         note: the deck ran on 88 of the die's 437 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5170 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off slack in ps (TNS is 0 throughout), release 1.2 (run 016) in brackets:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - 49.5 (39.8)
     - 169.2 (180.7)
     - 220.6 (230.9)
     - 24.8 (28.4)
     - 17.0 (16.3)
     - 11.4 (8.4)
   * - ``shift``
     - 6,255.5 (6,125.3)
     - 6,480.4 (6,385.6)
     - 6,604.8 (6,536.3)
     - 24.8 (28.4)
     - 17.0 (16.3)
     - 11.4 (8.4)

Setup at SS and hold at FF are better than release 1.2's (+49.5 against +39.8 ps, +11.4 against +8.4 ps). The routed repair's setup margin of 40 ps lifted the worst paths at SS. Setup at TT and FF, where nothing binds, fell by 10 to 12 ps, and the worst paths there start at ``m_res_tready``, whose budget counts from the mean arrival of the longer tree. The sign-off's clock group gives a mean arrival at SS of 362.9 ps, a spread of 26.8 ps at SS over every register clock pin, spare flops included (31.5 ps at FF, which the group's report gives as the clock spread; corrected in release 1.4). The own check gives 25.2 ps at SS over the same 15,769 pins, at the same edge midway between early and late, and differs only in reading the flow's parasitics rather than sign-off's: repeated on sign-off's own extraction it gives 26.83 ps at SS and 31.47 ps at FF. At SS the sign-off's earliest pin is ``spare_accum_0_flop1`` (348.1 ps) and its latest ``u_solver.scratch_write_data[25]`` (375.0 ps), whose leaf is 6.5 ps later on sign-off's extraction, against the own check's ``u_accum.cross_ring[1243]`` (345.9 ps) and ``u_result.tail_data[140]`` (371.1 ps), a clock slew of at most 27.7 ps (limit 60 ps) and port registers within 16.1 ps of the mean (limit 44.5 ps). Power on the workload at TT is 54.04 mW: SRAMs 24.77, clock 9.87, sequential 11.04, combinational 8.35 and leakage 1.17 mW.

Run 022, at the release bars, gave the same groups and figures, and with the threshold scenarios now among the twelve runs, coverage of 99.03% of lines and 97.24% of branches and mutants of 100% and 85%, with the survivors 91, 102 and 108.

DRC draws
---------

Seeds 2 to 7 ran ``signoff run signoff/ceq_engine.toml --only drc --seed N -j 2`` in the working checkout on DEF d9d7dc20, each with its own ``--out``, three at a time beside run 020 and after it, and every draw passed (22 to 25 minutes each). With run 020's default draw they judged 263 of the die's 437 windows (``flow/drc_windows.py``, as ``make drc-windows`` runs it):

.. code-block:: text

   class     area um2  windows  judged  unjudged  wire judged  wire unjudged
   macro        12637      130      34        96        34050          31707
   channel       8237       80      57        23       117582          18684
   cells        18961      227     172        55       337989          34944
   all          39834      437     263       174       489621          85334

Worst paths
-----------

``make paths`` on the release layout (``runs/020_paths.txt``, the flow's extraction, one corner a session, with run 020's sign-off for hold at FF on its parasitics) gives setup at SS from +45.3 ps. Nine of the ten worst paths are logic-depth paths in lanes 1 and 2 and the solver, with the capture clock 11 to 26 ps ahead of the launch clock, and the tenth runs from lane 0 into the accumulator with 43 ps against it. The worst hold paths at FF, from +12.0 ps, are shift hops in the solver and the accumulator, each below one leaf, and on sign-off's parasitics the same session gives +11.4 ps, within 0.03 ps of the sign-off's report. Sign-off's worst setup path at SS (+49.5 ps) runs from lane 0's vector descriptor into the accumulator's Gram sweep, and its worst hold path at FF (+11.4 ps) is a shift hop in the coefficient broadcast.

Views
-----

Every hand-off SDC passed its check at SS, TT and FF in both modes, the abstract passed its comparison with the final DEF and equals release 1.2's, and the FF view passed with ideal and driven ports. The SS view passed with ideal ports and missed with driven ones:

.. code-block:: text

   view check ss driven view: DIFF  hold m_res_tready: view 28.688, block 34.120
   view check ss driven view: FAIL, 1 figures differ from the block by more than 5 ps (0.01 fF for loads)

The layout tool, which writes the view, and OpenSTA, which times the block, disagree on one arc of that path: ``OAI22xp33`` from ``B1`` falling to ``Y`` before ``u_result.m_res_tdata[33]`` takes 10.3 ps in the first and 15.1 ps in the second, with the same slew, load and parasitics, while the path's other five stages agree within 0.1 ps. The view is therefore 5.4 ps pessimistic in hold at ``m_res_tready``, which is safe at the top but outside the check's 5 ps. Views written by OpenSTA's own ``write_timing_model`` were tried and gave clock-to-output arcs 35 ps longer, against the conventions that the checks and the integration notes rest on. The miss stands: ``make signoff`` runs every view check, prints the miss and goes on to the sign-off, which reads the layout. ``make signoff`` runs the view checks with ``make -k`` since f44921f. In run 020 it stopped at the SS view's miss and so did not run the FF view's check or the views' self-test, and both were run afterwards in run 020's checkout: the FF view passed with ideal and driven ports, and the self-test saw every view check fail on its damaged or missing view, the comparison with the released abstract among them.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2 (run 016)
     - Release 1.3 (run 020)
   * - Final DEF
     - 6a1b954d
     - d9d7dc20
   * - Registers
     - 15,954
     - 16,068, 114 of them spare
   * - Cells at synthesis, in the final netlist
     - 75,764, 85,572
     - 75,764, 86,548 (1,212 spare)
   * - Standard-cell area, routed utilization
     - 12,526.8 um2, 57.2%
     - 12,659 um2, 57.5%
   * - Wire
     - 630,180 um
     - 574,950 um
   * - Setup SS, hold FF (sign-off)
     - +39.8, +8.4 ps
     - +49.5, +11.4 ps
   * - Core clock insertion and skew at SS (own check)
     - 345.4, 24.9 ps
     - 359.9, 25.2 ps
   * - Trunk, pin to root gate at SS (``make paths``)
     - 96.5 ps (release 1.1's tree)
     - 80.1 ps
   * - Ring clock insertion and skew at SS (own check)
     - 122.6, 18.0 ps
     - 203.3, 5.0 ps
   * - Core chains, ring chain
     - 1,044 or 1,045, 281
     - 1,051 or 1,052, 297
   * - Power on the workload at TT (clock, SRAMs)
     - 54.43 mW (9.91, 24.79)
     - 54.04 mW (9.87, 24.77)
   * - Idle standard-cell power
     - 1.76%
     - 1.96%
   * - IR drop VDD, VSS
     - 2.06%, 1.97%
     - 2.08%, 1.99%
   * - Timed endpoints, excepted endpoints
     - 70,432, 758
     - 70,758, 758
   * - Coverage and mutants at the release bars
     - 98.9%, 97.1%; 100%, 85% (T = 0 alone)
     - 99.0%, 97.2%; 100%, 85%
   * - Spare cells
     - none
     - 45 clusters, 1,212 cells, 157.1 um2

Not done or not checked
-----------------------

- The SS view misses the view check by 0.4 ps at one port, as above.
- The core insertion at SS is 359.9 ps, over release 1.0's 333.6 ps, with the cause traced to the tree below the root gate.
- The DRC draws judged 263 of the die's 437 windows of the new base, 85% of its signal wire. The other 174 windows (96 over the SRAMs, 23 in channels, 55 among the cells) are unchecked.
- The flow has no metal-only ECO step yet, so no change has been made from the spares. The spare list and the integration notes say how one would use them.
- The release bars ran in the working checkout rather than in run 020's clean clone, on a layout with the same DEF and with a record of the same figures.
