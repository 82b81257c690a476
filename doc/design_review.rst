Design review
=============

The plan was reviewed against the requirements alone by working concrete cases through it: a full group in ordinary operation, the limits, errors, resets and mode changes, and the budgets recomputed from the kit's views. Only faults shown by a failing case were kept. The plan was then corrected, and the specification carries the corrections. A second reading of the corrected plan found cases 14 to 18. After release 1.0, a plan to move the solver's working set into the scratch was reviewed the same way (cases 19 to 23, the plan not taken), and so was the release 1.1 plan to recover hold buffers (cases 24 and 25). The release 1.2 plan, which adds a change threshold to the stop rule as an ECO on release 1.1's layout, was reviewed against the released RTL, the flow and the sign-off rules for an ECO. Its stop rule held in every case worked through it, and the four faults found (cases 26 to 29) lie in how the ECO is carried out. The release 1.3 plan, a new base built from RTL with register map version 2 in its sources and spare cells by unit for a metal-only change, was reviewed against the release 1.2 records, the flow's scripts, the equivalence script and the sign-off rules for spares and frozen layouts, with two cases tried on small netlists. Its four faults (cases 30 to 33) lie in the size, the libraries and the clocking of the spares, and in the ECO scripts that the plan kept. The release 1.4 plan, the no-progress stop as a metal-only ECO on release 1.3's spare cells, was reviewed against release 1.3's netlist, its spare list and the library tables at SS. Its four faults (cases 34 to 37) lie in the comparison's size and timing on the spares, in the reset and stall terms of re-used spare gates, and in how the ECO's cells are found. The release 1.5 plan, a 1,250 MHz speed grade on a third base, was reviewed against release 1.3's paths at 889 ps, the floorplan check, the synthesis and sign-off scripts, the locked limits and the sign-off command's bench rules. Its five faults (cases 38 to 42) lie in the area left by the fixed outline, the period of the grade's benches, the decision buffers' inputs, the hold repair and the insertion target. Each row names the bench run (``+test=NAME`` of the top testbench), unit bench or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rounds confined to one subcarrier: at five lanes a 64-symbol subcarrier takes 13 rounds, so lane_cycles_per_vector is 16.25 against 16.16 (16.5 at three and six lanes)
     - high
     - Vectors are numbered through the pass and a round may span two subcarriers, with two coefficient sets and two accumulator banks, so only the last round of a pass is padded
     - ``workload`` figure at the chosen LANES; ``short`` with 61 symbols
   * - 2
     - The scratch word holds one complex value, and one read port cannot feed 240 multiply-adds in 160 cycles
     - high
     - One value a word, 32 words a subcarrier in flight updated in place, the current factor, reciprocals and row in solver registers (about 100 reads a subcarrier)
     - Solver unit bench (initiation interval and latency); ``workload`` figure
   * - 3
     - Bit-serial square root and reciprocal make a subcarrier's chain about 480 cycles, more than two subcarriers in flight can hide
     - medium
     - Non-restoring iterations unrolled three or four to a stage, about 6 cycles each
     - Solver unit bench
   * - 4
     - The re-estimated equalizer comes out in decision levels: with an identity channel, bins of 4096 d and a slicer step of 4096, pass 2 slices every axis to 1 and runs to the pass limit
     - high
     - The solver scales row s of W by stream s's slicer step, and H is reported as 14-bit mantissas with exponents
     - ``qam`` (known channel, group ends after pass 2); model self-test
   * - 5
     - Synchronous resets behind closed clock gates: at power-up the root gate is closed and ``m_res_tvalid`` can come up 1 or X; a stall flag set at reset keeps the unit gates closed
     - high
     - Every gate is forced open while its domain's synchronized reset is asserted, and the stall flag is cleared by reset
     - Four-state reset simulation; ``resets`` from a random start state with ready low
   * - 6
     - The root gate freezes the port handshake flops: the first beat after idle is taken on the wake edge and every beat shifts; at sleep a waiting beat is taken twice
     - high
     - ``s_bin_tready`` and ``m_res_tvalid`` come from free-running flops, tready rises only after the first gated edge, and the root gate closes only after tready has fallen and the skid is empty
     - ``idle_wake``
   * - 7
     - A reset that falls 300 ps after an edge leaves ``s_bin_tready`` high at the next edge, so a beat is taken into a unit in reset
     - medium
     - ``s_bin_tready``, ``m_res_tvalid`` and ``ring_out_valid`` are ANDed with the raw reset beside the pin, within the period less the port's budget outside, and each synchronizer registers the assertion, so the logic takes the reset at the edge after the one at which a port can last complete a handshake
     - The reset path check (``make reset-paths``: each reset reaches no register but its synchronizer's within the cycle of its assertion, and its gated outputs within their bound) on the synthesized and final netlists, the sign-off timing of those bounds, and ``resets`` (resets asserted between edges in mid-traffic)
   * - 8
     - Toggle handshakes lose their pairing when one domain resets alone, and a snapshot completes at once against a cleared acknowledge
     - medium
     - Four-phase level handshakes reset to 0 on both sides, completing only on the acknowledge rising, and minimum reset lengths that cover the round trip
     - ``resets`` (each reset alone in each cycle of a transfer); ring unit bench
   * - 9
     - A singular Gram matrix passes a "pivot not positive" test: truncation leaves a last pivot of a few LSB of either sign, and its reciprocal saturates H and W
     - high
     - A pivot below its diagonal entry times a fixed power of two marks the subcarrier singular in both factorizations, and groups of fewer than four symbols are singular by rule
     - ``singular``; ``short`` (1, 2 and 3 symbols)
   * - 10
     - A short group cannot keep the stated rate, because the solver needs about 160 cycles a subcarrier
     - none
     - The interface description states the short-group rate
     - ``short``
   * - 11
     - The stage budget left out the 5% derate on data paths: 750 ps of logic arrives 40 ps late at the slow corner
     - medium
     - About 705 ps of logic a stage
     - Placed timing at the slow corner (run records)
   * - 12
     - M6 and M8 both run horizontally, so an M8 mesh meets the M6 straps only where they happen to overlap
     - medium
     - M7 straps join M8 to M6 at every crossing
     - Sign-off grid and drop checks
   * - 13
     - The cell estimate left out about 8,000 hold, scan and clock-tree cells
     - low
     - The budget separates synthesis from layout, and the outline is sized from the scan netlist
     - Runs table (cells at synthesis, placement and routing)
   * - 14
     - A DMA that keeps tready low until it sees tvalid: with the stall taken from tready alone, the engine stops before any beat reaches the port and hangs
     - high
     - The stall flag is set from ``m_res_tvalid`` and not ``m_res_tready``
     - ``backpressure`` (ready waits for valid)
   * - 15
     - One exponent shared by all streams: with 4096-QAM on one stream and 4-QAM on another, the small diagonal entry of ``H^H H`` keeps 6 to 7 bits and the 4096-QAM equalizer moves by about a decision level
     - high
     - Each stream is scaled by a power of two chosen from its QAM order in the solver, undone in W, and H carries one exponent a stream
     - ``qam`` (4096-QAM beside 4-QAM)
   * - 16
     - Short groups: with N = 30 and four lanes the solver falls 640 cycles further behind each pass, and pass 4 reads pass 2's equalizer
     - high
     - A done flag per subcarrier, and the sequencer holds a round until every subcarrier in it was solved in the previous pass
     - ``short`` (30 symbols, several passes)
   * - 17
     - A result stall during loading: the ingest gates include the stall, so a bin beat accepted at the edge after the stall sets is lost
     - high
     - Ingest and the SRAM clocks for its writes are left out of the stall
     - ``backpressure`` (next group loading while result beats wait)
   * - 18
     - N smaller than LANES: with N = 1 and four lanes one round holds four subcarriers, but there are only two coefficient sets and two banks
     - high
     - A round ends at its subcarrier's last vector when N is smaller than LANES, and the other lanes are idle
     - ``short`` (1, 2 and 3 symbols)
   * - 19
     - Working set in the scratch with one row register in each engine: each row of a substitution is 14 dependent operations, each usable 3 cycles after issue, so a row takes at least 45 cycles and four rows 180, above the interval of 160 before any factorization. A 30-symbol group at three lanes would take about 4,400 cycles a pass against 2,560
     - high
     - The plan was not taken. Release 1.0 keeps all four rows of a solve in registers in each engine, interleaved on the datapath. The attribution of run 011 decides any later redesign, which must keep the rows interleaved
     - Solver unit bench, ``timing`` (``solver_initiation_interval``)
   * - 20
     - Working set in the scratch with two slots: load, estimate, equalizer and estimate beats of a subcarrier must fit two intervals (320 cycles), but staging the 26 loaded values first gives at least 342 cycles, an interval of 171 and a 30-symbol pass of 2,736 cycles against 2,560
     - high
     - The plan was not taken, and the attribution of run 011 decides any later redesign. Such a redesign frees the Gram half of a slot after the second factorization's last read and the row half after the estimate's last read
     - Solver unit bench, ``timing`` (back-to-back subcarriers)
   * - 21
     - Working set in the scratch with no arbiter on its write port: the loader writes in cycles 0 to 25 while the estimate engine's first updates write back in cycles 21 to 26, three cycles after issue and unable to wait, so five values are lost
     - medium
     - The plan was not taken, and the attribution of run 011 decides any later redesign. Such a redesign gives datapath write-backs the port first and holds the loader's value until granted, and an engine issues a writing operation only when its write-back cycle is free
     - None in release 1.0, where only the estimate's rounding writes the scratch. A redesign needs an assertion in the solver unit bench that no write request goes ungranted
   * - 22
     - Working set in the scratch, updated in place: with every diagonal Gram mantissa at 65,536 and g[0][2] at 65,470, step 0 leaves a[2][2] at 133, which the model marks singular against the loaded 65,536, but a pivot test against the updated word passes and writes an equalizer
     - medium
     - The plan was not taken, and the attribution of run 011 decides any later redesign. Release 1.0 keeps the loaded diagonals in registers (``diagonal_original``), as a redesign must
     - ``singular``; solver unit bench, ``directed`` (singular cases). This matrix is not among the cases
   * - 23
     - The saving claimed for the working set in the scratch cannot be reached: its 1,924 flops with busy bits lose about 1,184 back to the factor, one row an engine and the exact Gram sums, and holding four rows (row 19) adds 864 more, so the flops would rise
     - medium
     - The plan was not taken. Run 011 attributes the solver's cells by function, and a redesign of its storage can recover at most the entries' operand multiplexers and the loader (10,866 of 35,797 cells). That attribution decides any later redesign
     - Run 011, the solver alone with its cells by function
   * - 24
     - Release 1.1 hold recovery with a lower routed hold margin: a pin repaired to margin m reads m in the flow and about m minus 2.9 ps at sign-off, so the release's floor of +7.2 ps at FF needs m of at least 10.1 ps. At m = 5 ps an earlier run read +7.4 ps in the flow, about +4.5 ps at sign-off
     - medium
     - The routed repair keeps its 10 ps margin. The functional hold buffers are recovered at the repairs before routing instead, since 4,075 of release 1.0's 9,162 hold buffers sit on paths with more than 10 ps of hold on the routed layout. Release 1.1 asks for no hold repair before routing: the functional buffers fell from 3,263 to 2,595 and all hold buffers from 9,162 to 3,823, and sign-off hold at FF is +8.2 ps
     - Run 012, the release 1.1 record: hold buffers by class before and after, and sign-off hold at FF
   * - 25
     - Release 1.1 calibration of per-layer resistance and capacitance: the routed repair times extracted wires, whose rules file is read after the per-layer values, so the calibration leaves the 2.9 ps gap between the flow's and sign-off's hold unchanged
     - medium
     - The calibration is dropped from the plan. On release 1.1 the worst hold path reads +10.7 ps in the flow and +8.2 ps at sign-off, a gap of 2.4 ps, and the flop-to-flop paths among the ten worst differ by 0.7 ps at most
     - Run 012, the release 1.1 record: the flow's and sign-off's hold on the ten worst hold paths, side by side
   * - 26
     - An ECO that copies the fan-in cones of changed registers misses a changed clock-gate enable. The group outcome in ``ceq_ctrl`` (132 flops, no reset) loads only on ``status_taken && status_final``, which synthesis turns into a gate enable. With T = 10 and 4 changes in pass 3 the status beat says final but the outcome is not loaded, so ``STATUS`` and ``CHANGES`` report the previous group while the count of finished groups advances
     - high
     - The ECO compares the enable of every inferred clock gate between the release 1.1 and release 1.2 netlists, finding each gate by the registers that it clocks, and reconnects every gate whose enable changed
     - Equivalence of the ECO netlist with the resynthesized release 1.2 RTL, in the sign-off of the ECO configuration; ``threshold_passes`` (T above 0, ``STATUS`` and ``CHANGES`` read after each group), since release 1.3 a phase of the bench run ``passes``. Both passed: the equivalence group of run 016, the bench run in ``make eco-units``, which CI ran in release 1.2, and the sign-off bench of runs 020 and 022 in release 1.3. The ECO reconnected the enables of the outcome bank's 22 gates and of two more
   * - 27
     - Scan after the ECO: placed on a neighbour's chain, the new core flops make one chain about 1,057 flops long against 1,043 or 1,044 elsewhere, and the floorplan check's balance (spread at most one) fails. Left off the chains, the block no longer has full scan
     - medium
     - The new core flops join the core chains at their heads and the chain ends are stitched again, so that every core chain holds 1,044 or 1,045 flops. The new ring flops join chain 15, which grows from 255 to 281
     - The floorplan check and the scan shift check on the ECO layout. Both passed (run 016): core chains of 1,044 or 1,045 flops, chain 15 of 281
   * - 28
     - A new field declared last in ``config_t`` shifts the bit index of every existing field. Register names carry the index (``u_cdc_config.snapshot[24]``), so every lane and solver register that reads the slicer settings looks changed, and the ECO would rebuild cones in the units with the least setup slack
     - medium
     - The threshold is the most significant field, ahead of the pass limit, and every release 1.1 register name is checked to map to the same RTL bit before the ECO
     - The ECO's list of changed registers, which must hold only the new registers and those of the stop rule, the configuration path, the ring node and the status beat's final flag; the ECO stops otherwise (``make functional-eco-selftest``). Passed (run 016): 40 new registers, 52 changed start registers and gates
   * - 29
     - With T in bits 16:4 of ``CONTROL``, software written for register map version 1 would set it. Release 1.1 ignores those bits on write and the ring unit bench writes 0xFFFF_FFFF there, so that write would set T = 8,191 and every later group would end after pass 2
     - low
     - T has its own register, ``THRESHOLD`` at address 0x02, which version 1 reads as 0 and ignores on write
     - ``control_ones`` (all ones to ``CONTROL`` with T at 0, groups still run to a pass with no change), since release 1.3 a phase of the bench run ``ring``. Passed in ``make eco-units``, which CI ran in release 1.2, and in the sign-off bench of runs 020 and 022
   * - 30
     - The spares could not carry a change of release 1.2's kind. Release 1.2 added 26 ring flops, 14 core flops, 3 clock gates and 296 gates, while the first plan put two clusters (4 flops) on ``ring_clk``, none on the core side of the crossings, and one XOR and one XNOR in a cluster against the 13 comparison terms of a 13-bit threshold
     - high
     - The spares are sized for one 13-bit register with its comparison and multiplexer terms in any one place, on either clock. Two ring clusters hold 16 ``ring_clk`` flops under two gates in the north band, and two control clusters beside the sequencer and the configuration crossing hold 16 core flops and about 60 gates, 14 of them XOR or XNOR. The core side of the crossings, the decision store and the matrix arbiter have clusters of their own, 45 clusters and 1,212 cells in all. A change as wide as release 1.2's still needs a base-layer ECO, as the specification says
     - The spare list by unit and clock in the hand-off views (``make views``), and the spare counts in the release 1.3 record (run 020)
   * - 31
     - RVT spare gates are read by neither the flow nor the equivalence check, which load only the RVT inverter, buffer and sequential libraries. Given a netlist with one RVT tie and NAND, the equivalence check stopped on a master that no library defines, and the timer took the tie as a black box, which left the spare inputs as unconstrained endpoints that the placement script stops on
     - high
     - Every spare is an LVT master, the clock gate the LVT twin of ``ceq_clock_gate``'s cell. An RVT gate would also have brought the RVT implant layers into the abstract, so the clock script moves the RTL's own gates that still stand on the RVT cell after the tree to the LVT twin as well
     - ``make equivalence`` on the placed netlist with the spares, and the placement script's check for unconstrained endpoints, both in CI, and the sign-off equivalence group on the final netlist. All passed (run 020)
   * - 32
     - A spare gate with its enable tied low gives its flops no clock in ``func``. The timer then holds the gate's output at 0 under ``scan_en`` = 0, so the clock check counts the spare flops as unclocked and stops, the leaf balance reads no arrival and stops, and the routed hold repair, which works in ``func``, never pads the shift hops into and out of spare flops, although scan-in pins held 8 of the 10 worst hold paths at FF in run 012
     - medium
     - Each spare gate takes the gated clock and the enable net of its unit's gate (the root gate's for ``result``, ``arbiter`` and ``cdc``, and in the ring that of the nearest ``ring_clk`` bank gate that clocks a register with a synchronous reset, so that it opens in reset). The spare flops are clocked in every mode, clear through their tied input in reset, when every gate is forced open, and stop at idle with their unit. A metal-only change cuts the enable connection
     - The own clock check at SS, TT and FF with the spare flops as sinks, and sign-off hold at FF in both modes (run 020, and the release bars of run 022). Run 019 saw the sign-off equivalence group leave one ring spare flop's next state undecided while its gate tapped a ring gate that does not open in reset
   * - 33
     - Release 1.2's ECO scripts can only make base-layer changes. They remove dead cells, take out filler, place new cells and add repair buffers, and release 1.2 added 431 cells and removed 119, while the sign-off command's frozen base layers (the same cells in the same places, fill too) fail on any of these
     - medium
     - The ECO scripts (target netlist and netlist update), the ECO configuration and its limits are retired with the patch. The metal-only ECO is a step of its own in a later release, which maps new cells onto free spares of the same function in their unit, leaves dead cones placed and disconnected, repairs hold only with spare buffers and is signed off with frozen base layers
     - None in release 1.3, which makes no ECO. The next release's frozen group, against release 1.3's layout
   * - 34
     - The 13-bit comparison does not fit the sequencer's spares by kind, and misses setup where the plan put it. The carry chain needs 12 majority stages, the sequencer's and crossing's clusters hold 6 AOI22 and 6 OAI22 between them, and a comparison in each of the tests (the RTL reads the count at two places) would need 24 stages. By the library tables at SS the chain takes about 650 ps with the hops, before the eight-way read of the count bank and after it the result stage's multiplexer, so ``m_res_tlast`` would miss setup
     - high
     - The count is compared once, when a pass has been compared, into the flag ``no_progress``, and the previous count has a register of its own. The tests read the flag through the threshold, which the flag opens to all ones, so the three tests of the stop rule change at one place, the threshold's 13 inverters. The chain is written by hand in alternating AOI22 and OAI22 stages (``flow/stop_edits.tcl``)
     - The ECO step's mapping counts by kind and cluster and its timing of the chain on the placed spares (``make metal-eco``: +35.4 ps at SS on estimated wires, +156.0 ps routed), and sign-off setup at SS on the ECO layout
   * - 35
     - A re-used spare gate that stops opening in reset leaves its cluster's unused flops undecided. The ``STOP`` snapshot's gate opens only on the handshake and the snapshot has no reset, so the cluster's seven other flops never clear, which is run 019's undecided ring spare. The plan's one rule (OR the reset into the enable, AND it into the input) would load the snapshot with 0 in a ring reset, which is not the RTL's next state
     - medium
     - Every re-used spare gate keeps an OR with the reset in its enable. A used flop whose register holds through reset (the snapshot of ``STOP``) takes a hold term on its input, its own output where the register's enable is low, and a register that clears in reset takes an AND with the reset on its input
     - The equivalence group of the ECO configuration, and the bench phase that resets the ring during a configuration transfer with ``STOP`` set
   * - 36
     - The previous count can straddle a stalled and an unstalled clock branch. The sequencer's clusters hang on a gate that closes on the stall and the crossing's on the root gate, which does not, and ``pass_done`` stays high through a stall. With a previous count of 1,050 and a pass count of 900, a three-cycle stall at ``pass_done`` loads the root-branch bits first, and the sequencer compares 900 with 26 and ends the group
     - medium
     - A register built from spares takes the stall term of the register it serves: the crossing cluster that holds the top three bits of the previous count and the flag opens on the sequencer gate's enable and the pass's end together
     - The bench phase with random ready that ends passes under stalls with the rule enabled, and equivalence
   * - 37
     - An ECO taken from a resynthesis rebuilds more than the change. Release 1.2's cone method added 296 gates, 3 clock gates and 40 flops and removed 119 cells, AOI21, OAI221 and OAI322 among them, and rebuilt the ring's address decode around 0x02, which 0x03 re-enters. On metal each rebuilt cell costs one to four spares
     - medium
     - The change is written as point edits on release 1.3's netlist, each net found by a query from a register that it feeds, and the resynthesis of the patched RTL is the equivalence reference only. The mapping was tried on release 1.3's database with its counts recorded before the change was committed
     - The ECO step's edit list and mapping report (``build/ceq_engine_meco/final/used_spares.csv``), and the frozen goals of zero cells added, removed, moved and resized
   * - 38
     - The fixed outline leaves about 130 um2 for everything that the 800 ps netlist adds. The core is 39,834 um2 and the floorplan check holds the scan netlist with the macros' 10,065 um2 at 54% within half a point, so cells may total at most 11,645 um2. One solver stage over the 718 failing endpoints adds 718 SDFHx1, 262 um2, which gives 54.8% and fails the check, and a new outline would break the locked die goal and the abstract
     - high
     - The budget is stated in the specification, and the first 800 ps synthesis was checked against it before any layout run: 11,479.5 um2 (54.1%), and 11,515.1 um2 (54.2%) once the clock-only inverters were barred. No register was added in the RTL, because the repair closed 800 ps without one, and the outline is release 1.3's
     - The floorplan check's utilization at the floorplan, on the first 800 ps synthesis (run 028) and on the release layout (runs 031 and later)
   * - 39
     - The 800 ps grade's power, drop and idle figures would be measured at 889 ps. Sign-off runs every bench at the period of the design description's first clock, so the workload would run at 889 ps, the power check would find the main clock more than 1% slower than the mode's 800 ps and fail, and the drop check could not run. The project's idle bench defaults to 0.889 ns too
     - medium
     - The functional constraints take the period from ``CORE_PERIOD``, which each configuration sets for its grade. The 800 ps grade's design description is the block's with the core clock at 0.8 ns (``make grade-description``), and the idle bench takes its period from ``CORE_PERIOD`` and is clocked at exactly that period (it had run at 890 ps for 889 ps, its half periods rounded to whole picoseconds)
     - The power and ir groups of ``ceq_engine_1250`` and the idle check at 800 ps (``make power-800``), run 031
   * - 40
     - Nothing in the plan closes the decision buffers' inputs. They have +63.9 and +59.6 ps at 889 ps on release 1.3's layout, so about -25 and -29 ps at 800 ps, both start at ``u_ctrl.cycle[1]``, are dominated by logic depth and carry a 37.2 ps hold buffer, and moving the macros' clocks takes hold at FF from about +21 to about +5 ps
     - medium
     - The specification derives the SRAM clock schedule again at 800 ps. The repair at 800 ps sizes those paths and gives them SLVT, which leaves +71.2 and +82.1 ps into the decision buffers at SS with no hold buffer on their inputs, so the early decode was not made, since its registers would have to be paid for from the area budget
     - The SRAM section of ``make paths`` at 800 ps (runs 030 and 031) and sign-off setup at SS
   * - 41
     - A hold repair before routing undoes release 1.1's recovery and costs setup at 800 ps. Release 1.0 put 4,075 of its 9,162 hold buffers on paths with more than 10 ps of routed hold slack, and one surplus buffer of about 37 ps at SS leaves a hold-buffered pin with +21.4 ps of setup at 800 ps at about -16 ps
     - medium
     - The placement and tree repairs take setup only, and hold is repaired on the routed, extracted layout, aiming at 13 ps at FF. Each round of the routed repair is timed for setup and hold on extracted wires before it is kept, so an SLVT swap is timed for hold in the round that makes it. ``make paths`` records the hold buffers by class with the least setup at SS of their sinks at 800 ps
     - The hold-buffer section of ``make paths`` and sign-off hold at FF (runs 031 and later)
   * - 42
     - The insertion target buys about 3 ps, not 20. The derate costs about a tenth of the unshared tree, so 26.3 ps less insertion gains at most 2.6 ps against the 43.7 ps that the worst path needs, and release 1.0 had 333.6 ps of insertion with a worse setup slack
     - low
     - The insertion is not used as a lever. The tree keeps the skew limit of 30 ps and the port-register limit
     - The own clock check at SS, TT and FF (runs 030 and 031)
