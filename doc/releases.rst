Release notes
=============

The engine is released as one hard macro on ASAP7. Each release is rebuilt from its own commit by one make command, and a stage is redone only when its inputs' content changes, so a checkout of the commit followed by the command gives the same final DEF. The make targets named in a release's section are those of its commit. The run records under ``runs/`` tell how each release was built and signed off, and the figures below name the run that gave them.

Release 1.6
-----------

Release 1.6 is a new base, built from RTL, which mends three faults of release 1.5: a group taken while the previous group's final status beat waited at a stalled result port was never processed, the assertion on the core's copy of ``STOP`` failed after a group discarded before its configuration transfer finished, and a port could complete a handshake at an edge at which the logic behind it was already in reset. Register map version 3, the ports, the pins, the outline, the LEF abstract, both speed grades and every target are release 1.5's, and the flow is unchanged. Its final DEF is 9e51deeb.

Runs 035 to 037 built and signed it off, and their record is ``runs/035_release_1_6.rst``. Run 036, a clean clone of 1fb63e1, ran ``make signoff`` with the release bars for both grades: **SIGNOFF PASS** for ``ceq_engine_1250``, 29 groups, record 18 of 18, and every check of ``ceq_engine`` passed but one recorded figure (754 excepted endpoints against the 762 of release 1.5's record, which that commit still held). Run 037, a clean clone of b8a03e7, which holds release 1.6's record, ran ``make signoff-block`` with the release bars: **SIGNOFF PASS**, 29 groups, record 18 of 18, nothing open, and ``make`` ended with success.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 20 18

   * - Target
     - Limit
     - ``ceq_engine``, 889 ps
     - ``ceq_engine_1250``, 800 ps
     - Source
   * - Setup at SS with 5% OCV
     - 0 ps or more
     - +133.92 ps
     - +44.92 ps
     - sign-off slack group
   * - Hold at FF, both modes
     - 0 ps or more
     - +10.78 ps
     - +10.78 ps
     - sign-off slack group
   * - Core clock skew at SS, TT and FF
     - 30 ps
     - 26.2, 24.6, 24.9 ps
     - the same
     - own clock check (run 035)
   * - ``lane_cycles_per_vector``, beats lost
     - at most 16.16, 0
     - 16.024, 0
     - 16.024, 0
     - sign-off bench
   * - SLVT share of cells
     - at most 25%
     - 15.5%
     - 15.5%
     - own check (run 035)
   * - Idle standard-cell power at TT
     - at most 12% of full load
     - 2.26%
     - 2.13%
     - ``make power-889``, ``make power-800`` (run 035)
   * - Static drop, VDD and VSS
     - 3% per rail
     - 1.71%, 1.66%
     - 1.74%, 1.69%
     - sign-off ir group
   * - Workload power at TT
     - none
     - 55.47 mW
     - 59.30 mW
     - sign-off power group
   * - Scan netlist at the floorplan
     - 54% within half a point
     - 11,477.2 um2, 54.1%
     - the same
     - floorplan check
   * - Outline and abstract
     - 41,590 um2, 1.2:1, release 1.5's LEF
     - 41,585 um2, LEF equal by digest
     - the same
     - sign-off placement group, ``make views``
   * - Coverage (lines, branches); mutants (all, control)
     - 90%; 85%, 70%
     - 99.0%, 97.4%; 96.7%, 85%
     - 99.0%, 97.4%; 96.7%, 85%
     - sign-off coverage and mutants groups

What changed from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Ingest tags each group, and the sequencer returns the tag with the group's end, so an end held through a result stall cannot end the next group.
- The root gate stays open while a configuration transfer is requested or under way.
- Each reset synchronizer registers its assertion, so the logic takes a reset one edge after the pin gates close the handshake outputs, and the status crossing acknowledges one ``ring_clk`` edge after its update.
- The testbench has the phases ``final_hold`` and ``early_discard``, and ``make reset-paths`` checks the reset paths of the synthesized and final netlists.

Open items and weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off mutant 18 (the core's copy of ``STOP`` loading on every edge but a transfer's last) still survives, so the mutants figure is 96.7%. The ring unit bench catches it (bench mutation S13). The three surviving control mutants, numbered 91, 103 and 109 in this release's run (91, 102 and 108 in release 1.5's, the same mutations moved by new RTL lines), are proved equivalent on their cones only (``make proofs``, whose cone proofs passed again on release 1.6's RTL in run 035), under assumptions argued from the RTL.
- A port's last handshake after a reset asserts is covered by the constraints' bounds and the reset path check, not by a gate-level simulation with delays. The registered stage of each synchronizer samples the asynchronous assertion, and that a reset falling within its setup window reaches the logic one edge later, with the ports already closed, is argued, not simulated.
- Idle standard-cell power at 889 ps rose from 2.00% to 2.26% of full load (0.691 to 0.771 mW), in the free-running part of the core clock tree, which the tree builder made larger for this netlist while the tree's insertion fell by 28.5 ps.
- Hold at FF is +10.78 ps against release 1.5's +12.03 ps, and the change was not traced path by path. The worst hold paths run from ``m_res_tready`` into the result stage.
- The paths from ``m_res_tready``, whose 445 ps budget keeps its value in both grades, are within 1.2 ps of the worst setup paths at 800 ps (+43.5 ps against the solver's +42.4 ps in the flow's timing).
- The DRC deck judges a sample of windows. Run 036's draw judged 88 of the 437, and 349 were not judged on this layout (121 over macros, 63 in channels, 165 among cells).
- The bench cannot force a stall at the end of a pass, so review finding 36 rests on random ready and on equivalence.
- The solver takes about 35,000 cells against the plan's 9,000 (run 011), and the SRAMs have typical-only views.

Release 1.5
-----------

Release 1.5 is a new base, built from RTL with register map version 3 in its sources (release 1.4's change folded into ``rtl/``, ``model/``, ``tb/`` and the unit benches at commit 72283f6) and closed with the core clock at 800 ps at SS. The same database, final DEF 7f628850, is signed off in two grades, ``ceq_engine`` at 889 ps and ``ceq_engine_1250`` at 800 ps (1,250 MHz). The function of map version 3, the ports, the outline, the pins, the LEF abstract, the ring clock, scan shift, the spare clusters and every other target are release 1.3's. Release 1.4's ECO configuration and patch are retired (commit 1b66649), and the metal-only step stays for the next change on this base as ``make metal-eco EDITS=<edit list>``.

Runs 028 to 034 built and signed it off, and their record is ``runs/028_release_1_5.rst``. Run 034, a clean clone of e33075c with nothing else running, ran ``make signoff`` with the release bars for both grades: **SIGNOFF PASS** for both grades, 29 groups each, the record compared (18 of 18 each) and nothing open, in 108 minutes. ``make`` itself ended with an error, because the two sign-offs' sub-makes remade the synthesis stamp at once, so the block's view checks were not run ahead of its sign-off (section Sign-off of the run record); they were run afterwards in the same clone. The record it compared is run 032's.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 20 18

   * - Target
     - Limit
     - ``ceq_engine``, 889 ps
     - ``ceq_engine_1250``, 800 ps
     - Source
   * - Setup at SS with 5% OCV
     - 0 ps or more; 889 ps above +49.5 ps
     - +132.95 ps
     - +43.95 ps
     - sign-off slack group
   * - Hold at FF, both modes
     - at +11.4 ps or the loss traced, never below +8.4 ps
     - +12.03 ps
     - +12.03 ps
     - sign-off slack group
   * - Core clock skew at SS, TT and FF
     - 30 ps
     - 26.3, 20.2, 20.7 ps (sign-off 25.6 ps)
     - the same
     - own clock check (run 031), sign-off clocks group
   * - ``lane_cycles_per_vector``, beats lost
     - at most 16.16, 0
     - 16.024, 0
     - 16.024, 0
     - sign-off bench
   * - SLVT share of cells
     - at most 25% (planned 20%)
     - 14.0%
     - 14.0%
     - own check
   * - Idle standard-cell power at TT
     - at most 12% of full load
     - 2.00%
     - 1.88%
     - ``make power-889``, ``make power-800`` (run 031)
   * - Static drop, VDD and VSS
     - 3% per rail
     - 1.69%, 1.64%
     - 1.72%, 1.67%
     - sign-off ir group
   * - Workload power at TT
     - none
     - 55.82 mW
     - 59.70 mW
     - sign-off power group
   * - Scan netlist at the floorplan
     - 54% within half a point, about 11,645 um2
     - 11,515.1 um2, 54.2%
     - the same
     - floorplan check
   * - Clock inverters on data nets
     - none
     - 0
     - 0
     - floorplan check
   * - Outline and abstract
     - 41,590 um2, 1.2:1, release 1.3's LEF
     - 41,585 um2, LEF equal by digest
     - the same
     - sign-off placement group, ``make views``
   * - Coverage (lines, branches); mutants (all, control)
     - 90%; 85%, 70%
     - 99.0%, 97.4%; 96.7%, 85%
     - 99.0%, 97.4%; 96.7%, 85%
     - sign-off coverage and mutants groups

What changed from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stop of map version 3 is in the sources, so ``rtl/`` equals release 1.4's patched copy.
- The functional constraints take the core period from ``CORE_PERIOD``, set once per grade; port budgets keep their values, and the crossing and reset bounds follow the period. The 800 ps grade has its own configuration and design description.
- Synthesis and every repair bar the clock-only inverters, and the floorplan check fails where one drives a data pin.
- Placement repairs setup with ideal clocks, so that the placed layout meets 800 ps (WNS +9.2 ps). The routed repair aims hold at 13 ps at FF.
- The M5 straps stand every 5.4 um, which takes the drop at 800 ps from 2.94% to 1.72%.
- No register was added: the decision buffers' inputs keep +71.2 and +82.1 ps at SS, so they are not decoded a cycle early. The specification gives the SRAM clock schedule at 800 ps.

Open items and weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` in run 034's clean clone ended with an error although both sign-offs passed at the release bars: the two sign-offs' sub-makes remade the synthesis stamp at once, one removed the other's temporary file, and make skipped the block's view checks. The view checks were then run by hand in the same clone, and 544f83d writes every content stamp through a file of its own. No clean clone has yet run ``make signoff`` to success with that fix.
- Sign-off mutant 18 (the core's copy of ``STOP`` loading on every edge but a transfer's last) still survives, so the mutants figure is 96.7%. The ring unit bench catches it (bench mutation S13). Mutants 91, 102 and 108 are proved equivalent on their cones only (``make proofs``), under assumptions argued from the RTL.
- The core clock insertion at SS is 378.2 ps, against 359.9 ps in release 1.3 and the own check's bound of 400 ps. Finding 42 sets it aside as a lever, and its rise is traced to the buffers below the unit gates.
- The worst setup paths at 800 ps start at ``m_res_tready``, whose 445 ps budget keeps its value in both grades (+39.4 ps in the flow's timing).
- The DRC deck judges a sample of windows. Two draws (the default of run 034 and seed 2 of run 031) judged 150 of the 437, and 287 were never judged (118 over macros, 50 in channels, 119 among cells).
- No RTL edit of step 3 was made, since 800 ps closed without one: no register moved or added, no lane or solver stage, and the decision buffers' inputs are not decoded a cycle early. No launch register was duplicated.
- The bench cannot force a stall at the end of a pass, so review finding 36 rests on random ready and on equivalence.
- The solver takes about 35,000 cells against the plan's 9,000 (run 011), and the SRAMs have typical-only views.

Release 1.4
-----------

Release 1.4 adds register map version 3 to release 1.3: ``STOP`` at address 0x03, whose bit 0 enables a second stop rule that ends a group after pass p (p at least 2) when the change count of pass p is at least that of pass p-1. It is a metal-only ECO on release 1.3's routed database, made from release 1.3's spare cells: no cell is added, removed, moved or resized, the fill and every base layer are release 1.3's, and so are the power layers V7 to M9, the outline, the pins, the clock tree and the LEF abstract. With ``STOP`` at 0 the engine behaves exactly as release 1.3. The layout (final DEF sha256 5321efc5) is built by ``make metal-eco`` from commit 1dcbf78, on release 1.3's final DEF d9d7dc20, which the same command first builds from ``rtl/``. The routed layout with the used spares marked is ``doc/layout_meco.png``.

Runs 023 to 027 signed it off, and their record is ``runs/023_release_1_4.rst``. In run 023, a clean clone of 1dcbf78, ``ceq_engine`` passed on release 1.3's base and the ECO's own sign-off was lost (below), and run 024 ran the release bars for ``ceq_engine_meco`` in the same clone on the ECO layout: **SIGNOFF PASS**, 30 groups, the record of run 025 compared, 18 of 18. The figures below are from run 024 unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 18 28 14 20

   * - Target
     - Limit
     - Release 1.4 (run 024)
     - Release 1.3 (run 020)
     - Source
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0; 110 spare cells used, 13 cells left dead
     - (base)
     - sign-off frozen group and goals
   * - Base layers, fill, V7 to M9
     - unchanged
     - unchanged; M2 to M7 and V1 to V6 differ, M1 and every layer below it equal
     - (base)
     - sign-off frozen group; ``make masks``
   * - Core clock, setup at SS with 5% OCV
     - 889 ps, at +49.5 ps or the loss traced, never below +39.8 ps
     - +48.9 ps (TT +170.2, FF +220.2); the 0.6 ps traced to a rerouted reset net beside a lane clock net
     - +49.5 ps
     - sign-off slack group
   * - Hold, both modes
     - at +11.4 ps or the loss traced, never below +8.4 ps
     - +11.4 ps at FF (SS +24.8, TT +17.0)
     - +11.4 ps
     - sign-off slack group
   * - Paths through the changed nets
     - none
     - setup at SS +144.3 ps at worst (the comparison chain +155.5 ps), hold at FF +20.7 ps at worst
     - none
     - ``make meco-paths``, flow parasitics
   * - Scan shift at 100 MHz, setup
     - 10 ns
     - +6,221.8 ps at SS
     - +6,255.5 ps
     - sign-off slack group, mode ``shift``
   * - Core clock insertion, skew
     - 30 ps skew at each corner
     - 360.0 ps, 25.5 ps at SS (TT 265.4, 22.0; FF 212.8, 26.8)
     - 359.9 ps, 25.2 ps
     - own clock check
   * - ``lane_cycles_per_vector`` with ``STOP`` at 0
     - at most 16.16
     - 16.024
     - 16.024
     - sign-off bench, ``workload``
   * - Wait for the comparison with ``STOP`` at 1
     - none
     - 32 cycles (two rounds) a pass from pass 3 on
     - none
     - sign-off bench, ``passes`` (``stop_wait``)
   * - Beats lost under random ready
     - 0
     - 0
     - 0
     - sign-off bench
   * - Outline and abstract
     - 41,590 um2, abstract equal to release 1.3's
     - 41,585 um2, LEF equal to release 1.3's by digest
     - 41,585 um2
     - sign-off goals group; ``make meco-views``
   * - Core chains
     - spread at most 1
     - 1,051 or 1,052 flops, chain 15 297, as release 1.3
     - same
     - own floorplan and scan shift checks
   * - Router and DRC violations
     - 0
     - 0 and 0 (seven draws judged 263 of 437 windows, 45 of the 61 that hold a changed net)
     - 0 and 0
     - sign-off routing and drc groups; ``make drc-windows``
   * - Static IR drop
     - 3% per rail
     - VDD 2.08%
     - 2.08%
     - sign-off ir group (SRAMs' typical-only views: estimates)
   * - Power on the workload at TT
     - none
     - 54.01 mW
     - 54.04 mW
     - sign-off power group
   * - Wire
     - none
     - 577,956 um (+3,001 um)
     - 574,955 um
     - sign-off routing group
   * - Coverage and mutants at the release bars
     - 90%; 85%, 70%
     - 99.0%, 97.4%; 96.7% (survivor 18, below), 85%
     - 99.0%, 97.2%; 100%, 85%
     - sign-off coverage and mutants groups, run 024

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL, model, testbench and unit bench changes are ``eco/stop.patch``, which make applies to a copy of the sources in ``build/ceq_engine_meco/source``. ``rtl/``, ``model/`` and ``tb/`` stay at release 1.3 and equal the locked copies, so make still rebuilds that base. The core's copy of ``STOP``, the previous pass's count and the flag ``no_progress`` are registers of their own, the count is compared once when a pass has been compared, and the three tests of the stop rule read the flag through the threshold, which the flag opens to all ones (review findings 34 to 36). The specification's section Release 1.4 and the interface give the rule, its 32-cycle wait and the register.
- The testbench keeps its twelve runs (15.2 s of processor time in ``make meco-units``) with seven new phases in ``passes``, ``ring``, ``resets`` and ``backpressure``. ``make bench-mutations`` adds thirteen mutations of the change, each seen failing where its phases run (S12 and S13 only in the ring unit bench, as ``doc/testbench.rst`` says).
- ``make metal-eco`` makes the change as point edits on release 1.3's netlist (``flow/stop_edits.tcl``): nets found by walking from the registers that they feed, each gate on the nearest free spare of its function, and a stop that names the gate when none is within reach (``make metal-eco-selftest``). It uses 110 spare cells (17 flops, 6 clock gates, 87 gates), mostly in the sequencer's and crossing's clusters, and routes the 176 touched nets again with twice the spacing. It reports the used spares, the spares left by unit and clock, and the nets rerouted (89 touched, 87 new and 246 neighbours that the router moved). The resynthesized patch is the equivalence reference only (finding 37).
- ``make masks`` lists the layers that differ from release 1.3's GDS and fails on a layer below M1 or on V7 to M9. The spare list of the views marks the used spares, and ``doc/layout_meco.png`` shows them.
- From release 1.3's review: ``make signoff`` runs every view check and the sign-off and fails at the end if any missed. The SS view's hold miss at ``m_res_tready`` is mended at its cause: the layout tool timed two inputs of one gate that carry a net and its inverse as switching together, and the views now time each input on its own (33.5 ps against the block's 34.1 ps). The sign-off's clock spread of 31.5 ps in release 1.3 is its FF figure; at SS it gave 26.8 ps, against the own check's 25.2 ps, on its own parasitics (the record of release 1.3 is corrected).

Open items and weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing stands in an open list.
- The sign-off mutant run of the release bars left one new survivor, 18: in the core's copy of ``STOP`` the transfer's ``finish`` inverted, so that the copy follows the ring's snapshot at every edge but the transfer's last. It differs only while a configuration transfer is in progress or after a core reset before the next transfer, and the sequencer reads the copy only while a group runs, when no transfer can be in progress (ingest requests the next group's configuration only after the running group's final status beat). So the mutant cannot be seen at the ports. That is argued from the RTL and was checked by a probe over the twelve runs (the two copies never differed in the 2,031,467 cycles with a group running), not proved. The ring unit bench catches it at the crossing's own ports (bench mutation S13, 4 of 15 items fail). The mutants figure of all modules is therefore 96.7% (29 of 30), against release 1.3's 100%, above the bar of 85%.
- Setup at SS is 0.6 ps under release 1.3's. The worst path is release 1.3's (lane 0's descriptor into the accumulator's Gram sweep), and its launch clock is 0.49 ps later, because the core reset net that the ECO gave a new load to was routed again beside lane 0's clock net (``clknet_2_2__f__016919_``, 20.49 to 20.97 fF). Hold at FF is release 1.3's.
- The ECO's sign-off in run 023 was killed by the kernel's out-of-memory killer while four sign-off runs (the block's and the ECO's records, the ECO's release bars and its figure record) ran at once. The ECO's sign-off in the clean clone is therefore run 024, the release bars, which passed every group, and its record is run 025's, taken with ``--record`` over the figure groups (bench, size, layout, routing, power, slack, constraints) on the same layout in the same clone before run 024 compared it. ``make signoff`` itself did not end with success in run 023, because of the killed run. Run 026 tried the ECO's whole sign-off with ``--record`` again in the clone: a first start beside runs 023 and 024 was stopped by hand when memory ran low, and a second, at two jobs, was stopped after 1 hour 45 minutes in the gate-level simulations, since it would not have ended within the session; every group that it finished (26 of 31) passed.
- In run 023 the block's idle power check and the ECO's own checks shared their scratch folders, and the ECO's clock check was held by hand for four minutes until the block's power check had ended. Commit f1af348, after the run, gives the ECO's checks folders of their own.
- DRC: the deck judges a sample of 88 windows a draw. Run 024's draw and seeds 2 to 7 (run 027) judged 263 of the 437 windows, the same windows as release 1.3's seven draws, and 45 of the 61 windows that hold a touched net's wires. Every draw passed. The 16 windows of touched nets left unjudged lie beside the sequencer and the crossings (columns 12 to 18, rows 5 to 13), along the ring's east edge and at the top right corner, where ``INFO``'s bit 16 is; the record lists them. They are unchecked.
- The router moved 246 neighbouring nets, four clock leaf nets of the core tree among them. The clock tree's cells, places and sinks are unchanged (frozen group) and the own clock check passes at every corner, but the ECO's nets keep twice the spacing because a first route without it delayed 156 clock pins by 11 ps through coupling.
- The routed repair of release 1.3 left seven clock inverters (four CKINVDCx20, three CKINVDCx16) on data nets of the base: one on a scan shift hop in lane 0, one on a register hop in the solver's loader, and five on the synchronized reset, the sequencer's mode decode, 81 clock-gate enables and carry inputs. A metal-only release cannot resize, swap or remove them, so only the next base can keep them out of the data repairs.
- The bench cannot see ``pass_done`` from the ports, so the phase that ends passes under stalls with the rule on relies on random and bursty ready rather than forcing a stall at a pass's end (finding 36). No bench mutation splits the previous count over two clock branches.
- Release 1.3's weaknesses that a metal-only change cannot touch still hold: the core insertion at SS over release 1.0's, the ring tree's insertion, the idle ratio, and the carried weaknesses of releases 1.1 and 1.2 (below).

Release 1.3
-----------

Release 1.3 is a new base, built from RTL, whose sources carry register map version 2 (the change threshold of release 1.2) and whose layout holds spare cells spread by unit, so that the next change can be made on the metal and via layers alone. It also restores the core clock trunk. The function, the ports, the outline, the pins and every target are release 1.2's, and the LEF abstract equals release 1.2's byte for byte. The layout (final DEF sha256 d9d7dc20) is built from commit 9db3662 by ``make final``.

Runs 019 to 022 signed it off, and their record is ``runs/019_release_1_3.rst``. Run 020, a clean clone of 9db3662, gave **SIGNOFF PASS** for ``ceq_engine`` with the record written, and run 022 the release bars on the same layout: **SIGNOFF PASS**, 29 groups, the record compared (17 of 17) and nothing open. The figures below are from run 020 unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 16 18

   * - Target
     - Limit
     - Release 1.3 (run 020)
     - Release 1.2 (run 016)
     - Source
   * - Core clock, setup at SS 0.63 V 100 C with 5% OCV
     - 889 ps
     - +49.5 ps slack (TT +169.2, FF +220.6)
     - +39.8 ps
     - sign-off slack group
   * - Hold, both modes
     - 0 ps or more
     - +11.4 ps at FF (SS +24.8, TT +17.0)
     - +8.4 ps
     - sign-off slack group
   * - Scan shift at 100 MHz, setup
     - 10 ns
     - +6,255.5 ps at SS
     - +6,125.3 ps
     - sign-off slack group, mode ``shift``
   * - Core clock insertion, skew
     - about 300 ps, 30 ps at each corner; insertion at SS at or below release 1.0's 333.6 ps or the difference traced
     - 359.9 ps, 25.2 ps at SS (TT 265.3, 22.7; FF 212.7, 27.3); trunk 80.1 ps; sign-off 362.9 ps, 26.8 ps at SS (31.5 ps at FF)
     - 345.4 ps, 24.9 ps; trunk 96.5 ps
     - own clock check; ``make paths``; sign-off clocks group
   * - Ring clock insertion, skew
     - 30 ps skew, near release 1.1's 7.3 ps
     - 203.3 ps, 5.0 ps at SS (TT 5.6, FF 7.2)
     - 122.6 ps, 18.0 ps
     - own clock check
   * - Port registers from the mean arrival
     - 30 ps
     - 16.1 ps
     - 11.3 ps
     - sign-off clocks group
   * - Cells
     - 75,018 planned at RTL freeze
     - 75,764 at synthesis, 86,548 in the final netlist, 1,212 of them spare
     - 75,764, 85,572
     - synthesis; final netlist
   * - Spare cells
     - about 45 clusters and 1,100 cells, under 2% of the standard-cell area
     - 45 clusters, 1,212 cells, 157.1 um2 (1.40% of the cells, 1.24% of the area), 1,148 on ``core_clk`` and 64 on ``ring_clk``
     - none
     - ``make views`` spare list
   * - SLVT share of cells
     - at most 25%
     - 5.8%
     - 7.9%
     - own check
   * - Outline and abstract
     - 41,590 um2, 1.2:1, abstract equal to release 1.2's
     - 41,585 um2 (186.46 x 223.02 um), 57.5% routed, LEF byte for byte release 1.2's
     - 41,585 um2, 57.2%
     - sign-off goals group; ``make views``
   * - Core chains within one flop
     - spread at most 1
     - 1,051 or 1,052 flops, chain 15 297 (10.52 us a pattern)
     - 1,044 or 1,045, 281
     - own floorplan and scan shift checks
   * - ``lane_cycles_per_vector`` at T = 0
     - at most 16.16
     - 16.024
     - 16.024
     - sign-off bench, ``workload``
   * - Beats lost under random ready
     - 0
     - 0
     - 0
     - sign-off bench
   * - Router and DRC violations
     - 0
     - 0 and 0 (deck on 88 of 437 windows; 263 of 437 over seven draws)
     - 0 and 0
     - sign-off routing and drc groups
   * - Static IR drop
     - 3% per rail
     - VDD 2.08%, VSS 1.99%
     - 2.06%, 1.97%
     - sign-off ir group (SRAMs' typical-only views: estimates)
   * - Power on the workload at TT
     - none
     - 54.04 mW, of which SRAMs 24.77 mW, clock 9.87 mW
     - 54.43 mW
     - sign-off power group
   * - Idle standard-cell power
     - at most 12% of full load at TT
     - 1.96% (0.635 of 32.46 mW)
     - 1.76%
     - own check, extracted parasitics
   * - Coverage, lines and branches, at the release bars
     - 90%
     - 99.0%, 97.2%, with the threshold scenarios
     - 98.9%, 97.1% (T = 0 only)
     - sign-off coverage group
   * - Mutants caught, all and control, at the release bars
     - 85%, 70%
     - 100%, 85%
     - 100%, 85%
     - sign-off mutants group

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The change threshold is in ``rtl/``, ``model/``, ``tb/`` and the unit benches of the ring and the model, and ``rtl/`` and ``model/`` equal the locked copies. The ECO configuration and release 1.2's ECO scripts are retired, because they could only change the base layers (review finding 33). The earlier releases are rebuilt from their own commits.
- The testbench has twelve runs, the sign-off bench's most. The six threshold runs of release 1.2 are further phases of ``passes``, ``ring`` and ``resets``, so every threshold scenario runs at the release bars, and ``workload`` stays at T = 0. The testbench's documentation (``doc/testbench.rst``) maps each old run to its new one and shows each regrouped run failing on the mutations that its parts caught in release 1.2 (``make bench-mutations``, 12 of 12).
- 45 clusters of spare cells (1,212 cells, 157.1 um2 in the final layout, 1.40% of its cells and 1.24% of its standard-cell area) are placed after global placement, one in the middle of each region of about 2,000 cells of a unit and at least one in every unit, with 16 ``ring_clk`` flops under two gates in the north band and 16 core flops with about 60 gates beside the sequencer and the configuration crossing (findings 30 and 31). Each cluster's gate takes the enable of the unit gate whose cells surround it, so the spare flops have a clock in every mode, clear in reset and stop at idle (finding 32). ``make views`` writes the spare list, and the routed picture of commit 2ec41d5 (``doc/layout_routed.png``) frames the clusters.
- The clock script holds the root gate where it is legalized and sizes the trunk's first buffer by its time to the root gate (a BUFx6f). The trunk takes 80.1 ps from the pin to the root gate at SS, against release 1.1's 96.5 ps and release 1.0's 82.2 ps (``make paths``).
- The floorplan keeps release 1.1's core by a setting and places every pin where release 1.1 placed it, from a list generated from release 1.1's final DEF, so the abstract stays as chip integration has it. Clock gates still on the RTL's RVT cell after the tree move to their LVT twin, since an RVT cell would add RVT implant layers to the abstract.
- The leaf balance climbs the tree where a leaf was swapped already, and where an early branch is on LVT cells already it puts one LVT buffer ahead of the leaf driver, in an edit session on the routed layout (10 buffers). The routed repair takes setup up to 40 ps.

Open items and weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing stands in an open list, and the release bars passed.
- The SS timing view missed the project's view check by 0.4 ps: with driven ports it gave ``m_res_tready`` 28.7 ps of hold slack where the flat block has 34.1 ps, against the check's 5 ps. Release 1.4 found the cause (the layout tool timed two inputs of one gate that carry a net and its inverse as switching together) and writes the views with each input timed on its own.
- The core insertion at SS is 359.9 ps, over release 1.0's 333.6 ps. The trunk is restored (80.1 ps from the pin to the root gate, against 96.5 ps in release 1.1 and 82.2 ps in release 1.0), and the 26.3 ps lie below the root gate: 13.9 ps from the spare sinks, as the same flow without spares gives 346.0 ps, and the rest in the tree that the builder made for the map version 2 netlist (``runs/019_release_1_3.rst``, section Clock trunk and tree).
- The ring tree's insertion at SS rose from 122.6 to 203.3 ps, with five buffer levels where release 1.1's had three. Its skew is 5.0 ps, and no limit binds its insertion.
- The release bars ran in the working checkout, on a layout with run 020's DEF and with run 021's record of the same figures, rather than in run 020's clean clone.
- The routed repair splits some shift hops with pairs of clock inverters used as data inverters, so the chains hold more inversions than flops (the scan check gives each chain's count). A pattern generator must take the inversions from the final netlist.
- Release 1.3 made no change from the spares; release 1.4 is the first. Four spare gates and one spare flop were resized by the tree builder and the repair, and the spare list gives them as they stand. The clusters of ``result``, ``arbiter`` and ``cdc`` tap the root gate's enable, since those units have no gate of their own.
- The idle ratio rose from 1.76% to 1.96%. The spare flops stop with their units, so they add their leakage at idle, and the spares and the new tree were not measured apart.
- The DRC deck judges a sample of windows. The default draw of run 020 and seeds 2 to 7 judged 263 of the new base's 437 windows, with 85% of the signal wire, and every draw passed. Of the 174 windows never judged, 96 lie over the SRAMs, 23 in the channels between macros and 55 in the standard-cell area. They are unchecked.
- The testbench runs in the simulator and in Verilator, but only the Verilator runs are scripted. Two of the bench mutations (M11 and M12) were run in release 1.2 on the ring's unit bench alone, so ``make bench-mutations`` requires only that bench to catch them, although the top runs ``passes``, ``ring`` and ``resets`` (M11) and seven runs (M12) fail on them too.

Release 1.2
-----------

Release 1.2 made the change threshold (register map version 2, ``THRESHOLD`` at 0x02) as a functional ECO on release 1.1's routed database (picture ``doc/layout_eco.png``): 339 cells from the netlist update, 119 dead cells removed, 87 hold and 5 slew buffers, no start cell moved or resized, and an abstract equal to release 1.1's. It passed the sign-off and the release bars with setup +39.8 ps at SS and hold +8.4 ps at FF. Its new cells took free sites, so it changed the base layers, and its six threshold runs stood outside the release bars' coverage and mutants. The layout (final DEF sha256 6a1b954d) is built by ``make functional-eco`` from commit 16085a5, on release 1.1's layout. Runs 016 and 018 signed it off as ``ceq_engine_eco``, and the record of runs 014 to 018 is ``runs/014_release_1_2.rst``.

Weaknesses of releases 1.1 and 1.2 that still hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


- The solver is large. Synthesized alone it takes 35,048 cells against the plan's 9,000, which is why the block's count is half as much again as the first estimate, and the synthesis count of the frozen RTL is the planned size (run 011, ``runs/011_solver_cells.rst``). A move of its working set into the scratch could recover at most 10,866 cells (design review, rows 19 to 23).
- The three mutants that survive the sign-off mutant run (91, 102 and 108) are proved equivalent on the cones of the lane and the bin fetch by ``make proofs``, under assumptions that the specification states and that assertions bound into the engine confirm over the testbench's runs. Those assumptions are argued from the RTL, not proved at the engine level, and the equivalence checker gives no answer for the mutants on the whole block (``make proofs-ports``).
- The SRAMs have typical-only Liberty views, so every SRAM path, the SRAM clock schedule, the power and the drop are estimates.

Release 1.1
-----------

Release 1.1 recovered release 1.0's hold buffers (3,823 against 9,162) and signed off with setup +39.7 ps and hold +8.2 ps. The RTL, the outline and every target are release 1.0's. The layout (final DEF sha256 ab80b9fb) is built by ``make final`` from commit 16085a5. Runs 012, 013, 015 and 017 signed it off, and their record is ``runs/012_release_1_1.rst``.

Release 1.0
-----------

Release 1.0 is the first release of the engine, with setup +33.8 ps at SS and hold +7.2 ps at FF at sign-off and 9,162 hold buffers among its 90,428 cells. The layout (final DEF sha256 880bb9ba) is built by ``make final`` from commit 5e9c32b. Runs 009 and 010 signed it off, and their record is ``runs/009_release_1_0.rst``.
