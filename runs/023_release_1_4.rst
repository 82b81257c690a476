Release 1.4: the no-progress stop, as a metal-only ECO on release 1.3's spare cells
====================================================================================

Release 1.4 adds register map version 3 (``STOP`` at 0x03 and the no-progress stop) to release 1.3 by point edits on release 1.3's routed database, made from its spare cells. Its final DEF is 5321efc5, built by ``make metal-eco`` at commit 1dcbf78 on release 1.3's final DEF d9d7dc20, which the same command first builds from ``rtl/``. No cell is added, removed, moved or resized, and the base layers, the fill and the power layers V7 to M9 are release 1.3's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran, and the verdict
   * - 023
     - 1dcbf78
     - A clean clone's ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``: release 1.3 built from the RTL to DEF d9d7dc20 and the ECO to DEF 5321efc5, the views of both written and checked (every view check passed), every own check passed on both layouts, then the two sign-offs side by side. ``ceq_engine``: SIGNOFF PASS, 28 groups, with the record written (15 figures, equal line for line to release 1.3's of run 020). ``ceq_engine_meco``: its sign-off was killed by the kernel's out-of-memory killer about 20 minutes in, while four sign-offs ran at once (this run, 024, 025, and the kill ended this one). ``make`` ended with an error for that reason. 152 minutes.
   * - 024
     - 1dcbf78, run 023's clone
     - ``signoff run signoff/ceq_engine_meco.toml -j 3 --release`` on run 023's ECO layout, started beside run 023 once the clone had built the ECO, with the patched synthesis made ahead by ``make meco-synth``: SIGNOFF PASS, 30 groups, the record compared (18 of 18, against run 025's), nothing open. 155 minutes.
   * - 025
     - 1dcbf78, run 023's clone
     - ``signoff run signoff/ceq_engine_meco.toml -j 3 --record --only bench,size,layout,routing,power,slack,constrained,exceptions,sdc``, to record the ECO's main figures before run 024 compared them: 12 groups passed, 16 figures written. 33 minutes.
   * - 026
     - 1dcbf78, run 023's clone
     - ``make meco-signoff-run SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` in the same clone after run 023's ECO sign-off was lost. A first start beside runs 023 and 024 was stopped by hand after 22 minutes, when less than 6 GB of memory was left. The second, started at 13:06 at two jobs, was stopped after 1 hour 45 minutes, in the gate-level simulations, because it would not have ended within the session. The 26 groups that it finished passed, and it wrote no record.
   * - 027
     - b85e54f to c063e4f, working tree
     - The runs on the way on DEF 5321efc5 (or its function on an earlier route): sign-off groups with ``--only`` (frozen, crossings, structure, lock, equiv, rtl, slack, electrical, clocks and the layout and timing groups), the DRC draws with seeds 2 to 7, the own checks and the views of the ECO, the mask list and the changed paths.

Run 023's clone rebuilt release 1.3 to DEF d9d7dc20 and the ECO to DEF 5321efc5, the DEFs of the working checkout, so the runs of 027 judged the same layout. ``runs/signoff.csv`` holds run 023's ``ceq_engine`` rows, equal to run 020's, and run 025's ``ceq_engine_meco`` rows.

The change
----------

``eco/stop.patch`` carries register map version 3 into a copy of the sources (``make meco-source``): ``STOP`` at 0x03 in ``ceq_ring_node``, its snapshot and the core's copy in ``ceq_cdc_config`` on signals of their own, and in ``ceq_ctrl`` the previous pass's count, the flag ``no_progress``, the early issue gated by ``STOP`` and the threshold opened to all ones by the flag, which the three tests of the stop rule read (review findings 34 to 36). With the model, the testbench's seven new phases and the unit benches, the patch has 1,435 lines. The patched bench's twelve runs pass in 15.2 s of processor time (``make meco-units``), ``lane_cycles_per_vector`` is 16.024 with ``STOP`` at 0, and each wait for a comparison with the rule on costs 32 cycles. ``make bench-mutations`` runs twelve mutations of the change (S1 to S12), and each fails where its phases run, S12 (the snapshot's ``STOP`` bit cleared in a ring reset) only in the ring unit bench: the core takes the snapshot within three of its cycles, before the next ring edge, so no top-level phase can see it.

The first RTL compared the flag in each test, the end after the wait as a term of its own. The equivalence group of run 027 found ``u_ctrl.issue_mode`` and ``u_ctrl.changes_over_threshold`` different from the ECO netlist, which opened the threshold, and the RTL was changed to the threshold form before any layout run was kept.

Edits and mapping
-----------------

``flow/stop_edits.tcl`` writes the change as point edits on release 1.3's netlist, and ``flow/metal_eco.tcl`` maps each new gate onto the nearest free spare of its function within 90 um. Each net is found by a walk from a register that it feeds, checking each cell's kind on the way: the core reset at the sequencer's issue mode register, the ring's write data after the reset term of ``CONTROL`` bit 0 (``pass_limit[0]``), the frame's address, write and serve terms from the decode of ``CONTROL``'s clock gate, and ``INFO``'s served term from ``ring_out_data[1]``. The mapping was first tried on release 1.3's database with the step stopped before routing (``STOP_AFTER_MAPPING``), before the change was committed (b85e54f). The counts below are those of the final mapping, whose gates for the ring's decode and response are aimed at the registers that they serve, since aimed at their inputs' drivers they landed 60 um away and drove weak decode gates beyond their slew limit. The self-test (``make metal-eco-selftest``) asks for thirty AOI22 stages within 40 um of the sequencer's gate and stops on the seventh:

.. code-block:: text

   Error: metal_eco.tcl, 251 metal eco: no free AOI22 spare within 40 um of (153.3, 52.9) for gate too_many_6
   selftest: PASS, the mapping stopped and named the gate

The mapping takes 110 spare cells: 17 flops, 6 clock gates and 87 gates. By master: 19 NOR2x1, 18 NAND2x1, 17 SDFHx1, 9 INVx3, 8 INVx1, 8 AOI22x1, 6 OAI22x1, 6 XOR2x1, 6 XNOR2x1, 5 OR2x2, 2 ICGx1, 2 ICGx2, 2 ICGx8DC, 1 AND2x2 and 1 BUFx4. By cluster: ``ctrl_1`` 32, ``cdc_1`` 21, ``ctrl_0`` 17, ``result_0`` 11, ``cdc_0`` 10, ``ring_0`` 7, ``coef_0`` 5, ``ring_1`` 5, ``solver_0`` 1 and ``solver_17`` 1. The 13 inverters of the threshold bits are left dead with their outputs disconnected. ``build/ceq_engine_meco/final/used_spares.csv`` lists each used spare with its function and net, ``spares_left.txt`` the spares left by unit and clock (the sequencer's clusters keep their buffers, AND2 and OR2, the crossing's its XOR2 and XNOR2, and every other unit all of its cells), and ``rerouted_nets.txt`` the nets whose wiring changed.

The chain of twelve majority stages reads the count from ``compare_changes`` itself. The first mapping read it from the previous count's reset term (``NOR2`` of the reset and the count), which put the slow reset tree ahead of the chain: the placed chain then missed setup at SS by 117.9 ps, from the reset flop through four reset buffers. Reading the count through its own inverters, on the placed spares before any route, the path from ``compare_changes[0]`` through the twelve stages to ``no_progress`` has 35.4 ps of setup slack at SS on estimated wires, and 156.0 ps routed:

.. code-block:: text

    513.0 ^ u_decision_store.compare_changes[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    551.2 v spare_ctrl_1_inv3_0/Y (INVx3_ASAP7_75t_L)
    607.5 ^ spare_coef_0_nor2_0/Y (NOR2x1_ASAP7_75t_L)
    635.1 v spare_ctrl_1_oai22_1/Y (OAI22x1_ASAP7_75t_L)
    ...
    973.6 ^ spare_cdc_0_aoi22_0/Y (AOI22x1_ASAP7_75t_L)
   1037.1 v spare_solver_0_nor2_1/Y (NOR2x1_ASAP7_75t_L)
   1040.0 v spare_cdc_1_flop3/D (SDFHx1_ASAP7_75t_L)
   1196.0   data required time

Routing
-------

The 176 touched nets lose their wires and are routed again within an incremental global route, then by the detailed router on M2 to M7, with no violation and no antenna fault. A first route put the long new net of ``INFO``'s served term 36.5 um beside the clock net ``clknet_7_1_0_core_clk``, whose BUFx2 driver then saw 6.9 fF against 4.1 fF, and 156 clock pins of the crossings arrived 11 ps later: the own clock check at SS missed (33.6 ps of skew against 30 ps). The new nets now keep twice the layer spacing, and the skew at SS is 25.5 ps. The router still moved 246 neighbouring nets, four clock leaf nets of the core tree among them (``flow/rerouted_nets.py``):

.. code-block:: text

   rerouted nets: 335 changed (89 touched, 246 neighbours that the router moved), 87 new, 0 removed

Mask list
---------

``make masks`` compares release 1.4's GDS with release 1.3's, layer by layer (``flow/mask_list.py``, 121 s):

.. code-block:: text

   layer  name        xor polygons  xor area um2  texts  present  verdict
   20/0   M2 drawing  1469          7.0712        0      both     may change
   21/0   V1 drawing  914           0.2961        0      both     may change
   25/0   V2 drawing  2157          0.6989        0      both     may change
   30/0   M3 drawing  1594          15.1057       0      both     may change
   35/0   V3 drawing  1319          0.5698        0      both     may change
   40/0   M4 drawing  1074          24.5297       0      both     may change
   45/0   V4 drawing  917           0.5282        0      both     may change
   50/0   M5 drawing  753           40.1784       0      both     may change
   55/0   V5 drawing  627           0.4815        0      both     may change
   60/0   M6 drawing  465           39.5628       0      both     may change
   65/0   V6 drawing  336           0.3441        0      both     may change
   70/0   M7 drawing  151           33.5901       0      both     may change
   mask list: PASS, every changed layer is within M1 to M7 and V1 to V6

M1, every layer below it, V7, M8, V8 and M9 are equal. The self-test (``make masks-selftest``) fails on a copy of release 1.3's GDS with a square added on M8, on the gate layer and on a layer that release 1.3 does not hold, and on a missing file, and passes one with a square on M3.

Changed paths
-------------

``make meco-paths`` times the worst path through each touched net, setup at SS and hold at FF, each corner in a session of its own, on the flow's parasitics. At SS the worst is +144.3 ps (``pass_done`` into the root gate's enable) and the comparison chain +155.5 ps. At FF the worst is +20.7 ps, a shift hop of the threshold's registers. The 13 nets without a timed path are the outputs of the dead inverters, which no cell drives now.

Sign-off
--------

Run 024, the release bars on the ECO layout, in run 023's clean clone:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  crossings    7 of 7 items passed, 846 s
   PASS  bench        16 of 16 items passed, 1131 s
   PASS  slack        42 of 42 items passed, 1204 s
   PASS  coverage     3 of 3 items passed, 1235 s
   PASS  clocks       16 of 16 items passed, 2643 s
   PASS  rtl          7 of 7 items passed, 3013 s
   PASS  gatesim      24 of 24 items passed, 8922 s
   PASS  drc          3 of 3 items passed, 8934 s
   PASS  mutants      2 of 2 items passed, 9300 s
           note: survivor 18 (all): build/ceq_engine_meco/source/rtl/ceq_cdc_config.sv:138: u_cdc_config.finish inverted as the condition of 'group_stop <= snapshot_stop;', in the logic of u_cdc_config.group_stop
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceq_engine_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen group keeps ports, pins, pin order, outline, clock tree and base layers against release 1.3's final DEF, with the layers V7, M8, V8 and M9, and no exception: 0 cells added, removed, moved and resized. The crossings group finds the ``STOP`` copy's crossing from ``spare_ring_1_flop0`` to ``spare_cdc_0_flop0`` with the qualified scheme that the configuration table names. Equivalence is against the patched copy's synthesis.

.. list-table:: Release 1.4 against release 1.3, sign-off figures (ps where not given)
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 020)
     - Release 1.4 (run 024)
   * - Setup at SS, TT, FF
     - +49.5, +169.2, +220.6
     - +48.9, +170.2, +220.2
   * - Hold at FF, SS, TT
     - +11.4, +24.8, +17.0
     - +11.4, +24.8, +17.0
   * - Shift setup at SS
     - +6,255.5
     - +6,221.8
   * - Core clock mean arrival at SS, spread at FF
     - 362.9, 31.5
     - 363.0, 31.1
   * - Port registers from the mean arrival
     - 16.1
     - 15.6
   * - Cells, standard-cell area
     - 86,548, 12,659 um2
     - 86,548, 12,659 um2
   * - Wire
     - 574,955 um
     - 577,956 um
   * - Power at TT, IR drop
     - 54.04 mW, 2.08%
     - 54.01 mW, 2.08%
   * - ``lane_cycles_per_vector``, beats lost
     - 16.024, 0
     - 16.024, 0
   * - Coverage, lines and branches
     - 99.03%, 97.24%
     - 99.04%, 97.43%
   * - Mutants, all and control
     - 100%, 85%
     - 96.7%, 85%

Setup at SS loses 0.57 ps on release 1.3's own worst path, from ``g_lane[0].u_lane.vector_descriptor[7]`` into ``u_accum.sweep_gram_real[15]``, which no touched net joins. Its launch clock arrives 0.49 ps later: the core reset net ``net4783``, which the ECO taps for the gate enable of the previous count and so was routed again, now runs 8 um beside lane 0's clock net ``clknet_2_2__f__016919_``, whose load rose from 20.49 to 20.97 fF. Hold at FF is release 1.3's. The own checks of the ECO layout all passed in run 023: floorplan 60 of 60, clock tree at SS, TT and FF (25.5, 22.0 and 26.8 ps of skew), scan shift on 16 of 16 chains, four-state reset, SLVT 5.8% and idle power.

DRC windows
-----------

The default draw of run 024 and seeds 2 to 7 (run 027), each ``signoff run signoff/ceq_engine_meco.toml --only drc --seed N -j 2`` on DEF 5321efc5, judged these windows (``make drc-windows BUILD=build/ceq_engine_meco DRC_CHANGED_NETS=...``):

.. code-block:: text

   class     area um2  windows  judged  unjudged  wire judged  wire unjudged
   macro        12637      130      34        96        34463          31868
   channel       8237       80      57        23       118620          19028
   cells        18961      227     172        55       338700          35278
   all          39834      437     263       174       491783          86174
   changed nets: 176, 163 with wires, in 61 windows, 45 of them judged

Every draw passed. The 16 windows of changed nets that no draw judged are unchecked:

.. code-block:: text

   unjudged window of changed nets: column 12 row 5 (117.8 48.5 127.6 58.2 um)
   unjudged window of changed nets: column 15 row 5 (147.2 48.5 157.0 58.2 um)
   unjudged window of changed nets: column 15 row 7 (147.2 67.9 157.0 77.6 um)
   unjudged window of changed nets: column 16 row 8 (157.0 77.6 166.8 87.3 um)
   unjudged window of changed nets: column 16 row 9 (157.0 87.3 166.8 97.0 um)
   unjudged window of changed nets: column 16 row 10 (157.0 97.0 166.8 106.7 um)
   unjudged window of changed nets: column 17 row 9 (166.8 87.3 176.6 97.0 um)
   unjudged window of changed nets: column 17 row 11 (166.8 106.7 176.6 116.4 um)
   unjudged window of changed nets: column 17 row 12 (166.8 116.4 176.6 126.1 um)
   unjudged window of changed nets: column 17 row 13 (166.8 126.1 176.6 135.8 um)
   unjudged window of changed nets: column 17 row 17 (166.8 164.8 176.6 174.5 um)
   unjudged window of changed nets: column 18 row 9 (176.6 87.3 186.5 97.0 um)
   unjudged window of changed nets: column 18 row 13 (176.6 126.1 186.5 135.8 um)
   unjudged window of changed nets: column 18 row 14 (176.6 135.8 186.5 145.4 um)

Before and after
----------------

.. list-table:: Against run 020 (release 1.3)
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Register map
     - version 2
     - version 3, ``STOP`` at 0x03
   * - Spare cells used
     - 0 of 1,212
     - 110 of 1,212 (17 flops, 6 gates, 87 logic gates)
   * - Cells added, removed, moved, resized
     - (base)
     - 0, 0, 0, 0
   * - Layers that differ
     - (base)
     - M2 to M7, V1 to V6
   * - Nets whose wiring changed
     - (base)
     - 335 changed and 87 new, 246 of them neighbours
   * - Worst setup at SS, hold at FF
     - +49.5, +11.4 ps
     - +48.9, +11.4 ps
   * - LEF abstract
     - digest 31829dcb
     - equal

What failed or went unchecked
-----------------------------

- Run 023's sign-off of the ECO was lost to the out-of-memory killer with four sign-offs running, so ``make signoff`` did not end with success there. The ECO's whole sign-off in the clean clone is run 024, the release bars, and its record is run 025's, over the figure groups alone. Run 026, a second try of the ECO's whole run with ``--record``, was stopped unfinished.
- In run 023 the block's idle power check and the ECO's own checks shared scratch folders. The ECO's clock check was held by hand (SIGSTOP) for about four minutes, until the block's power check had ended, so that the two never wrote one folder. Commit f1af348, after the run, gives the ECO's checks folders of their own.
- Mutant 18 of the sign-off's mutant run survives: the core's copy of ``STOP`` loading on every edge but the transfer's last. It differs from the original only while a transfer is in progress or after a core reset until the next transfer, and the sequencer reads the copy only while a group runs, when ingest has not yet asked for the next group's configuration. A probe beside the twelve runs found the two copies equal in every one of the 2,031,467 cycles with a group running. No proof was written. The ring unit bench catches it (bench mutation S13, 4 of 15 items).
- 16 windows that hold touched nets were not judged by the seven DRC draws.
- The router moved 246 nets that the ECO did not touch, four clock leaf nets among them, and one of them costs the worst setup path 0.57 ps. The first route, before the new nets kept twice the spacing, missed the own clock check at SS.
- The bench cannot force a stall at a pass's end from the ports, so finding 36 rests on random and bursty ready and on equivalence.
- S12 of the bench mutations is caught by the ring unit bench alone.
