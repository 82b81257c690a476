Release 1.2: the change threshold, as a functional ECO on release 1.1's layout
==============================================================================

Release 1.2 adds the ring register ``THRESHOLD`` (register map version 2) and compares the stop rule's three tests with it. The change was made on release 1.1's final database (DEF ab80b9fb) by the ECO of ``make functional-eco``, which gave the final DEF 6a1b954d. The RTL, model, testbench and unit bench changes are the patch ``eco/threshold.patch``, which make applies to a copy. Runs 014 to 018 are clean clones of the project with the shared limits beside them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran, and the verdict
   * - 014
     - 2b95b58
     - ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record``. Release 1.1's layout rebuilt to ab80b9fb, the ECO gave DEF 28d03aef, views and abstract passed, then the own clock check failed at SS (below), so the sign-off did not start. 25 minutes.
   * - 015
     - 2b95b58
     - ``signoff run signoff/ceq_engine.toml -j 3 --record`` on release 1.1's layout as run 014 rebuilt it (ab80b9fb), beside runs 014 and 016: SIGNOFF PASS, 28 groups, the record it wrote equal to release 1.1's line for line. 98 minutes.
   * - 016
     - 7121dfd
     - ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.1's layout rebuilt to ab80b9fb, the ECO gave DEF 6a1b954d, the views and the comparison of the abstract passed, every own check passed (floorplan 60 of 60 items, clock tree at SS, TT and FF, scan shift on 16 of 16 chains, four-state reset, SLVT 7.9%, idle 1.76%), then SIGNOFF PASS for ``ceq_engine_eco``, 29 groups, with the record written. 106 minutes.
   * - 017
     - 2b95b58
     - ``signoff run signoff/ceq_engine.toml --release`` on release 1.1's layout: in run 015's checkout, beside run 018: SIGNOFF PASS, 29 groups, record 17 of 17 compared, no open item. 100 minutes.
   * - 018
     - 7121dfd
     - ``signoff run signoff/ceq_engine_eco.toml --release`` on run 016's ECO layout: in run 016's checkout, beside run 017: SIGNOFF PASS, 30 groups, record 17 of 17 compared, no open item. 78 minutes.


The patch
---------

The patch adds 40 flops: ``THRESHOLD`` (13, ``ring_clk``, reset 0), the threshold field of the configuration snapshot (13, ``ring_clk``, no reset like the rest of the snapshot), the threshold field of the core's group configuration (13, ``core_clk``, reset 0) and the registered comparison ``changes_over_threshold`` in the sequencer (1, ``core_clk``). The threshold is the first member of ``config_t``, so the pass limit (bits 31:28), slicer shifts (27:12) and axis bits (11:0) keep their positions and every release 1.1 register its name. Synthesis of the patched RTL with the block's settings gave 75,764 cells against 75,018, every one of release 1.1's 15,914 registers under its own name, and 40 new ones.

The top testbench keeps its twelve runs, which pass unchanged at T = 0 with ``lane_cycles_per_vector`` 16.024 and no beat lost, and gains six: ``threshold_passes`` (groups ended at each pass from 2 to 8 under random ready, ``STATUS`` and ``CHANGES`` read after every group), ``threshold_high`` (T of 4,096 and 8,191), ``threshold_written`` (a write during a group), ``threshold_reset`` (the ring reset alone in mid-group with T set), ``control_ones`` (all ones to ``CONTROL`` with T at 0) and ``threshold_issue`` (groups whose next pass release 1.1's issue test would have started). The sign-off bench takes twelve runs at most, so the six stand in the ECO configuration's extra bench, which counts for coverage and mutants but not at a release, and ``make eco-units`` runs all eighteen (10.3 s of processor time). Each new run was seen to fail on a mutation of the patched RTL, and the new assertion in the sequencer (the running count holds still into the issue test) fired in every run when the decision store was made to update in cycle 14. The model's and the ring's unit benches know version 2 (41 and 15 checks passed).

The ECO
-------

Synthesis restructures logic far from the change: comparing the two netlists cone by cone, 9,559 registers' input cones differed in structure although only the stop rule changed in function, and the inferred clock gates were renumbered (774 of 2,174 under other names). The ECO therefore does not copy cones by hand. ``flow/eco_target.py`` builds a target netlist from the patched synthesis that keeps release 1.1's scan flops with their chains and sizes, its clock gates under their names (each matched by the registers it clocks, and given the enable of its counterpart), its scan output gates and its masters, and ``flow/functional_eco.tcl`` has the layout tool take that netlist on. The tool pairs registers, macros and gates by name, proves the other nets equal with its own solver (9,910 nets proved, none undecided) and keeps the cells that still serve. It then:

- lists the changed start registers and gates, and stops if one lies outside the sequencer, the configuration crossing, the ring node and the status beat's final flag (bit 33 and last of the result stage). ``make functional-eco-selftest`` allows only the sequencer and sees the ECO stop. The changed ones are 2 registers of the issue mode, 15 bits of the ring's read mux, the 4 result stage bits of the final flag, and 31 clock gates, whose registers are the group outcome bank (22 gates), the status pass and the group mode, whose enables changed (finding 26), and 7 gates of the ring node's registers, whose address decode was rebuilt around address 0x02 with the same function;
- hangs each new flop beside the nearest register of its gate's tree: the 13 group configuration flops and the 13 snapshot flops on the gates of their banks, which now clock 7 or 8 flops, and ``changes_over_threshold`` on a leaf of the sequencer's gate. The three new gates of ``THRESHOLD`` go beside the nearest ring gate, with that gate's cell (ICGx8DC, SLVT);
- puts the 14 new core flops at the heads of the core chains, nearest head first, until every chain holds 1,044 or 1,045 flops, and the 26 ring flops at the head of chain 15, which grows from 255 to 281. Only shift inputs change, and the chain ends and ``scan_out`` gates are release 1.1's;
- holds every start cell (locked and not to be touched) while the new cells are placed in the rows, where fillers give way, and the changed nets are routed and extracted;
- repairs setup below 5 ps and only the hold misses that the ECO made, aiming them 10 ps past zero, so that no path that already met hold is padded;
- fills the rows again and writes the database, DEF, netlist, SPEF and GDS, then checks that no start cell moved.

.. code-block:: text

   netlist update: 339 cells added, 119 removed, 52 start registers and gates with changed inputs
   chain lengths before: 1043 1044 1044 1043 1044 1044 1043 1044 1044 1043 1044 1044 1043 1044 1044 255
   new clock sinks moved onto leaves: 4
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 87 hold buffers.
   start cells moved: 0
   functional eco ss: setup WNS 34.7 ps, TNS 0.0 ps, hold WNS 28.6 ps
   functional eco ff: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS 8.6 ps

The 339 cells are the 40 registers, 3 clock gates and 296 gates, 19 of them tie cells with which the update holds an input of a kept gate at 1 rather than rebuilding it. The 119 removed cells are the old comparisons with zero and the old read mux terms (35 AOI21, 18 OAI22, 8 OAI322, 8 OAI221 and smaller ones); the frozen table lists each by name. The 87 hold buffers sit mostly on the ring inputs into ``THRESHOLD``, whose port hold needs the delay that release 1.1's ring registers already had behind their own buffers.

Tries that failed
-----------------

- Given the plain synthesized netlist, the netlist update took it as the whole truth: it turned 15,910 scan flops back into plain flops, put constants back on the scan outputs and removed 16,819 cells. The target netlist now carries the start layout's scan structure.
- The first target lost the SRAM outputs, which the netlists write as concatenations, so the update rebuilt every cone that reads them (3,870 cells removed, 2,728 register inputs changed). Reading those pins bit by bit left 171 changed inputs.
- The routed repair with a hold margin of 10 ps padded 1,832 paths that met hold by less than that, none touched by the ECO. With a margin of 0 and the misses aimed 10 ps past it, it added 96 buffers, and 87 in the final ECO.
- The incremental placement takes all fillers out. Since the fill step names fillers by row and site, each one that comes back where no new cell went has its old name and place, and the frozen check sees only the new and removed cells.
- Run 014: with the new flops wherever the update put them, ``changes_over_threshold`` hung on a leaf of the sequencer's tree that feeds gates, one gate earlier than its neighbours (323.1 ps against 331.9 ps at SS), and the new ``THRESHOLD`` gates, ICGx2 cells on a ring leaf, clocked their flops 30 ps after the ring's mean (153 to 157 ps against 123.3 ps). The own clock check failed at SS:

  .. code-block:: text

     MISS  core_clk skew            33.7 ps at ss (at most 30)
     MISS  ring_clk skew            41.4 ps at ss (at most 30)

  Commit 7121dfd puts each new flop beside the nearest start register of its gate's tree and each new gate beside the nearest start ring gate with that gate's cell. The skew went back to 24.9 ps (core) and 18.0 ps (ring) at SS.

Sign-off of the ECO layout
--------------------------

Run 016's sign-off of the ECO configuration (four jobs, its mutant group the longest at 76 minutes):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 212 s
         note: placement: frozen.except allows 119 changes
         note: clock_tree: frozen.except allows 43 changes
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  slack        42 of 42 items passed, 573 s
   PASS  clocks       16 of 16 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 4335 s
         note: the deck ran on 88 of the die's 437 windows; --seed draws others
         note: 34104 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4543 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen group compared the ECO's DEF with release 1.1's: ports, pin shapes and order, the outline, the placement of every start cell but the 119 removed ones, the clock tree but its 43 new sinks, and M8, V8 and M9 unchanged. Its figures meet the configuration's bounds: 431 cells added (limit 460), 119 removed (119), none moved or resized, 1,057 nets rerouted (1,100).

Sign-off slack in ps (TNS is 0 throughout), release 1.1 (run 012) in brackets:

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
     - 39.8 (39.7)
     - 180.7 (181.1)
     - 230.9 (231.9)
     - 28.4 (28.2)
     - 16.3 (16.3)
     - 8.4 (8.2)
   * - ``shift``
     - 6,125.3 (6,240.2)
     - 6,385.6 (6,473.6)
     - 6,536.3 (6,603.4)
     - 28.4 (28.2)
     - 16.3 (16.3)
     - 8.4 (8.2)

Setup and hold at the corners that bind stay at release 1.1's. The worst setup path is release 1.1's, in lane 1's Gram product. The worst hold path at FF, ``u_ring_node.status_word[26]`` to ``status_word[19]`` (a shift input), is captured behind ring gate ``clockgate$_1459``, on the leaf where the three new ``THRESHOLD`` gates now hang. That leaf is slower by their load, and the next paths are ``u_cdc_status``'s acknowledge synchronizer into ``group_config[15]`` (+9.2 ps), whose gate took new flops, and release 1.1's own paths from +11.0 ps. Shift setup fell by 115 ps because the ring's read mux, on the path from ``ring_in_data`` to ``ring_out_data``, now also serves address 0x02.

The worst paths through the new cells, from ``make eco-paths`` on the same layout (the flow's extraction, one corner a session): setup at SS +45.6 ps into ``u_result.m_res_tdata[33]`` (the status beat's final flag), +49.2 ps into ``m_res_tlast`` and +57.2 ps into the enable of the outcome bank's gates; the new configuration flops and the crossing into them have over 680 ps. Hold at FF +12.5 ps into ``u_cdc_config.snapshot[43]``'s shift input and +13.5 ps into ``THRESHOLD``, and +19.6 ps in the core, at the head of chain 10.

Every leaf that took new sinks was timed by the ECO's own report and by the sign-off's slack group, which times every path. The clock check, run again on the ECO layout, gave core insertion 345.4 ps with 24.9 ps of skew at SS (release 1.1: 345.2, 24.9), and ring insertion 122.6 ps with 18.0 ps (release 1.1: 120.9, 7.3).

Release bars
------------

Runs 017 and 018 ran ``--release`` side by side, at three and four jobs, each in its record run's checkout and with the record that run had written:

.. code-block:: text

   run 017  PASS  record       17 of 17 items passed, 0 s
            SIGNOFF PASS ceq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 018  PASS  frozen       10 of 10 items passed, 224 s
            PASS  mutants      2 of 2 items passed, 4649 s
            PASS  record       17 of 17 items passed, 0 s
            SIGNOFF PASS ceq_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the extra bench does not count, so coverage and mutants rested on the twelve runs of release 1.1 (98.9% of lines, 97.1% of branches, mutants 100% and 85%, the same three survivors as release 1.1, which ``make proofs`` covers). The memory in use peaked at 39.7 GB of the machine's 47, with both release runs and two DRC draws running at once.

DRC draws on the ECO layout
---------------------------

Seeds 2 to 7 ran ``signoff run signoff/ceq_engine_eco.toml --only drc --seed N -j 2``, each with its own ``--out``, and every draw passed. With run 016's default draw they judged 264 of the die's 437 windows, as the seven draws did on release 1.1's layout. ``make drc-windows`` with ``DRC_START`` set to release 1.1's DEF counts the windows that hold the ECO's new cells:

.. code-block:: text

   windows judged in total: 264 of 437
   cells added since build/ceq_engine/final/ceq_engine.def: 431 in 48 windows, 36 of them judged (396 of the cells)


Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (run 012)
     - Release 1.2 (run 016)
   * - Final DEF
     - ab80b9fb
     - 6a1b954d
   * - Registers
     - 15,914
     - 15,954
   * - Cells at synthesis, in the final netlist
     - 75,018, 85,260
     - 75,764, 85,572
   * - Standard-cell area, routed utilization
     - 12,491.1 um2, 57.1%
     - 12,526.8 um2, 57.2%
   * - Wire
     - 622,992 um
     - 630,180 um
   * - Setup SS, hold FF (sign-off)
     - +39.7, +8.2 ps
     - +39.8, +8.4 ps
   * - Core clock insertion and skew at SS (own check)
     - 345.2, 24.9 ps
     - 345.4, 24.9 ps
   * - Ring clock insertion and skew at SS (own check)
     - 120.9, 7.3 ps
     - 122.6, 18.0 ps
   * - Core chains, ring chain
     - 1,043 or 1,044, 255
     - 1,044 or 1,045, 281
   * - Power on the workload at TT (clock, SRAMs)
     - 54.42 mW (9.91, 24.79)
     - 54.43 mW (9.91, 24.79)
   * - Idle standard-cell power
     - 1.75%
     - 1.76%
   * - IR drop VDD, VSS
     - 2.06%, 1.97%
     - 2.06%, 1.97%
   * - Timed endpoints, excepted endpoints
     - 70,266, 706
     - 70,432, 758
   * - Coverage lines, branches; mutants all, control
     - 99.0%, 97.2%; 100%, 85%
     - 99.0%, 97.2%; 100%, 85%

Not done or not checked
-----------------------

- The six runs of the threshold count for coverage and mutants through the extra bench, but not at a release, where the twelve runs of release 1.1 alone decide (98.9% of lines, 97.1% of branches, mutants 100% and 85%). CI runs all eighteen with ``make eco-units``.
- The ECO's 19 tie cells hold inputs of kept gates at 1. The equivalence group proves the netlist, but a resynthesis would not have them.
- The ECO's own report of the leaves that took new sinks counts only the registers on each leaf, not those behind the gates on it. The sign-off's slack group timed every path.
- The DRC deck judged 264 of the die's 437 windows over seven draws, and 36 of the 48 windows that hold new cells. The other 12, holding 35 new cells, are unchecked, among the 173 windows that no draw judged.
- Runs 015 and 016 ran from commits 2b95b58 and 7121dfd. The commits after them add the path report, the picture and the documents, and change no input of either layout or sign-off.
