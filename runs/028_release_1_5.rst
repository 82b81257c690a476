Release 1.5: a 1,250 MHz speed grade on a third base
=====================================================

Release 1.5 is a new base, built from RTL with register map version 3 in its sources and closed with ``core_clk`` at 800 ps at SS. Its final DEF is 7f628850, built by ``make final`` from commit fa56cca on, and rebuilt to the same digest by runs 033 and 034 in clean clones. The same layout is signed off as ``ceq_engine`` at 889 ps and as ``ceq_engine_1250`` at 800 ps. No register was added in the RTL: the flow's repair closed 800 ps, and the outline, pins, abstract and spare clusters are release 1.3's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran, and the verdict
   * - 028
     - d1096bf, working tree
     - Step 1, the flow as it stood at 800 ps on the folded sources: ``make final`` to DEF 8e5d2c77, then ``signoff run signoff/ceq_engine_1250.toml -j 4 --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``: 8 groups passed, setup at SS +46.3 ps, hold at FF +10.4 ps. 15 minutes, 3.4 GB at most in one process
   * - 029
     - 402bc67, ab1e8b1
     - Step 2, flow-level fixes: the clock-only inverters barred from synthesis and the repairs (DEF f4db8884), then the routed repair's hold margin at 13 ps (DEF ec256b04), each by ``make final`` in a build folder of its own, with ``make paths`` on the second
   * - 030
     - d7e0bea
     - Step 2, setup repaired at placement: DEF 04f727e2 (``make final``, ``make paths``, ``make endpoints``, own checks), and the sign-off groups of the timing, power and drop for both grades (``--only``): all passed, setup at SS +43.5 ps at 800 ps and +132.5 ps at 889 ps, hold at FF +13.1 ps, drop 2.94% on VDD at 800 ps
   * - 031
     - fa56cca
     - M5 straps at 5.4 um: DEF 7f628850, the release layout. Sign-off power, ir and slack at 800 ps on a scratch configuration that points at the trial folder with the same DEF (drop 1.72% and 1.67%), then in the working tree ``make final-checks``, ``make power-889``, ``make grade-checks``, ``make views`` with the view checks of both grades, ``make paths`` (record in ``runs/031_paths.txt``), ``make equivalence`` and the picture, and the DRC draw with seed 2
   * - 032
     - 3cce13a, working tree
     - ``signoff run signoff/ceq_engine.toml -j 3 --record --only bench,size,layout,power,slack,constrained,exceptions,sdc`` and the same for ``ceq_engine_1250``, side by side on DEF 7f628850: 12 groups passed in each, 16 figures each written to ``runs/signoff.csv`` (committed as 6943ca8). 31 minutes
   * - 033
     - 6943ca8, clean clone
     - ``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release``: stopped after 40 minutes, when the crossings group of both grades failed on an unlisted crossing (below)
   * - 034
     - e33075c, clean clone
     - The same command, nothing else running: SIGNOFF PASS for ``ceq_engine`` and ``ceq_engine_1250`` at the release bars, 29 groups each, record 18 of 18 each, nothing open; ``make`` ended with an error (the stamp race below), and the block's view checks, which make had skipped, were run afterwards in the same clone. 108 minutes

Sources at map version 3
------------------------

Commit 72283f6 folds release 1.4's patch into ``rtl/``, ``model/``, ``tb/`` and the ring and model unit benches. The files were compared with ``diff -r`` against a copy made by ``make meco-source``'s own commands (copy, then ``patch -p1``) in a worktree of 1dcbf78, and against the copy in the build folder: no difference. ``model/`` and ``tb/`` equal the locked copies. ``eco/``, the metal-only configuration with its limits and record rows, and the stop's edit list are retired (1b66649). The generic metal-only step stays as ``make metal-eco EDITS=...`` with its self-test and the mask list with its own. Release 1.4 is rebuilt from 1dcbf78 with ``make metal-eco`` (DEF 5321efc5).

The twelve runs pass at 889 ps and at 800 ps (sign-off bench group of each configuration, ``bench_lane_cycles_per_vector`` 16.024, no beat lost, ``stop_wait`` 32 cycles a pass).

Area budget
-----------

The floorplan check holds the scan netlist with the macros at 54% of release 1.3's core within half a point, so cells may total at most about 11,645 um2. The first 800 ps synthesis was checked before any layout run:

.. code-block:: text

   cell area 11479.5 um2, macro area 10065.4 um2, core 182.36 x 218.70 um
   core held at 182.142 x 218.700 um, utilization 54.1%

With the clock-only inverters barred from data nets the mapping takes larger data inverters, and the scan netlist grows to 11,515.1 um2 (54.2%), which the release layout keeps. No register was added, so nothing had to be paid for.

Closure
-------

Step 1 ran the flow unchanged but for the period. Placement has no timing repair of its own, so its slack is that of the synthesized netlist on placed wires with ideal clocks: WNS -75.1 ps and TNS -4,304.9 ps over 212 endpoints. ``make endpoints`` groups them by unit and cause (cause by the worst path: an SRAM arc where it passes a macro, skew where the launch clock is 20 ps or more behind the capture clock, launch fanout where the first register takes more than 90 ps from clock to output, wire where wires make more than a quarter of the path, logic depth otherwise):

.. code-block:: text

   unit    endpoints  logic depth  launch fanout  SRAM arc  wire  skew  worst ps  TNS ps
   lane0   32         6            26             0         0     0     -75.1     -1189.5
   lane1   22         22           0              0         0     0     -59.9     -537.1
   lane2   24         12           12             0         0     0     -51.7     -552.1
   solver  130        123          7              0         0     0     -42.9     -1968.4
   ingest  1          0            1              0         0     0     -32.3     -32.3
   top     1          0            1              0         0     0     -18.6     -18.6
   accum   2          2            0              0         0     0     -6.5      -6.9
   all     212        165          47             0         0     0     -75.1     -4304.9

The launch fanout lies in six registers: lane 0's ``cross_real_digits[0]`` (14 endpoints) and ``cross_imag_digits[1]`` (12), lane 2's ``cross_bin[5]``, ``[6]`` and ``[8]`` (12), and the equalizer's ``s0_multiplicand[29]`` (7), which take 94 to 104 ps from clock to output into 11 to 20 fF. After the tree the flow read -129.3 ps and TNS -12,471.8 ps at SS, and its repair at the tree closed it (+25.1 ps). The routed layout gave +41.2 ps of setup at SS and +10.5 ps of hold at FF in the flow, and sign-off's timing groups +46.3 and +10.4 ps (run 028). The layout had four CKINVDC cells on data nets, one from synthesis and three from the repair.

Step 2 took the causes in turn. The clock-only inverters were barred from synthesis and every repair, and the floorplan check now fails on a CKINV cell that drives a data pin (seen failing on a planted CKINVDCx5p33). The routed repair now aims hold at 13 ps at FF, because sign-off had read 0.1 ps below the flow's hold in run 028 and the grade must keep release 1.3's +11.4 ps. The repair then takes setup at placement as well, with ideal clocks and no margin, so that the placed slack judges the netlist that the tree receives: the high-fanout launch registers are sized up and buffered there, and none is duplicated, since a copy adds a flop to the area and to a scan chain and the sizing closed them. SLVT is given by slack by these repairs within the share (14.0% placed, 14.0% final). Placed, the layout then meets 800 ps: WNS +9.2 ps, TNS 0, no failing endpoint, and 185 endpoints below +30 ps (solver 150, lanes 31, accumulator 2, decision store 1, top level 1; 173 by logic depth, 12 by launch fanout).

Step 3 was not needed. No endpoint failed at placement, and the decision buffers' inputs (finding 40) keep +71.2 and +82.1 ps at SS after the repair, so no register was moved or added, no lane or solver stage was added, and the decision buffers' inputs are not decoded a cycle early. The specification derives their clock schedule again at 800 ps (section Release 1.5).

.. list-table:: Placed and final figures of each step, at SS (ps, um2)
   :header-rows: 1
   :widths: 22 12 12 10 12 12 10 10

   * - Layout
     - Placed WNS
     - Placed TNS
     - Failing
     - Scan netlist cells
     - Final setup SS / hold FF (flow)
     - Final cells
     - DEF
   * - Step 1, run 028
     - -75.1
     - -4,304.9
     - 212
     - 11,479.5
     - +41.2 / +10.5
     - 12,948
     - 8e5d2c77
   * - Step 2, inverters barred
     - -61.9
     - -5,003.4
     - 239
     - 11,515.1
     - +42.7 / +10.2
     - 12,963
     - f4db8884
   * - Step 2, hold at 13 ps
     - -61.9
     - -5,003.4
     - 239
     - 11,515.1
     - +42.7 / +13.4
     - 13,074
     - ec256b04
   * - Step 2, repair at placement (run 030)
     - +9.2
     - 0
     - 0
     - 11,515.1
     - +43.0 / +13.5
     - 13,162
     - 04f727e2
   * - M5 straps at 5.4 um (run 031)
     - +9.2
     - 0
     - 0
     - 11,515.1
     - +41.6 / +13.3
     - 13,160
     - 7f628850

Final cells are the flow's design area less the macros' 10,065.4 um2.

Drop
----

On DEF 04f727e2 sign-off's ir group read 2.94% on VDD at 800 ps (2.66% at 889 ps), against the limit of 3%. The worst node was the BUFx12f clock leaf buffer ``clkbuf_leaf_9__016945_`` at (52.2, 162.3) um, at the west end of a row beside the bin buffers' halo. The M5 straps stood 10.8 um apart and the one over the halo is cut, so the rows there were fed from one end over 7.2 um, and the eleven worst 10 um squares of the die lay in that column. With M5 straps every 5.4 um the drop is 1.72% on VDD and 1.67% on VSS, and setup and hold at 800 ps stay at +43.95 and +12.03 ps (run 031).

Tree, hold and power
--------------------

The own checks of run 031 passed on DEF 7f628850: floorplan 61 of 61 (no CKINV cell of 0 drives a data pin), clock tree at SS, TT and FF, scan shift on 16 of 16 chains with 16,081 flops, four-state reset, SLVT 14.0% of cells, and idle power at both periods. The clock check's figures do not depend on the period (equal at 889 and 800 ps on a snapshot layout), so it runs once for both grades.

.. list-table:: Own clock check, run 031 (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` skew
     - ``core_clk`` insertion, mean
     - ``ring_clk`` skew
   * - SS
     - 26.3
     - 378.2
     - 10.5
   * - TT
     - 20.2
     - 279.6
     - 9.3
   * - FF
     - 20.7
     - 224.0
     - 8.8

The core insertion at SS rose from release 1.3's 359.9 ps to 378.2 ps. The trunk is unchanged (80.2 ps to the root gate), and the buffers below the unit gates take 220.5 ps on average with 7.55 levels (``runs/031_paths.txt``, section 6). The tree is built for a netlist that the placement repair has sized, with more SLVT and more large cells to drive. Finding 42 sets the insertion aside as a lever, since 18 ps of it costs about 2 ps of derate.

Hold is repaired only on the routed, extracted layout. The routed repair aims at 13 ps at FF, and each of its rounds is timed for setup and hold on the extracted wires before it is kept, so an SLVT swap is timed for hold in the round that makes it. ``make paths`` classes the 5,971 hold buffers (472.3 um2) by the pin that their chain drives, with the least setup at SS at those pins at 800 ps:

.. code-block:: text

   class       buffers area um2  pins a pin delay at FF              hold slack at FF, ps SS setup  spare
   sram            949     87.6   483  1.96     14.5 ps   min 19.6, median 23.7, max 32.9    450.4     28
   scan           1474    108.1  1457  1.01     12.3 ps   min 15.3, median 24.4, max 40.6    281.5    513
   functional     3432    267.3  2588  1.33     12.6 ps   min 16.6, median 24.3, max 71.2     41.4    778
   logic           116      9.3   102  1.14     13.6 ps   min 20.8, median 28.5, max 46.7     46.9     58

The hold-buffered pins keep +41.4 ps of setup at SS at 800 ps or more, well clear of the -16 ps that finding 41 feared from a surplus buffer. Hold at FF is +13.3 ps in the flow and +12.03 ps at sign-off, above release 1.3's +11.4 ps.

.. list-table:: Power and drop (sign-off at TT for power, own check for idle)
   :header-rows: 1

   * - Figure
     - 889 ps
     - 800 ps
   * - Workload power (run 032)
     - 55.82 mW
     - 59.70 mW
   * - Idle standard cells against full load (run 031)
     - 0.691 of 34.521 mW, 2.00%
     - 0.721 of 38.323 mW, 1.88%
   * - Static drop, VDD and VSS
     - 1.69% and 1.64% (run 034)
     - 1.72% and 1.67% (runs 031 and 034)

The idle bench now runs at exactly the period that it is given. Before, its half periods were rounded to whole picoseconds, so its 889 ps figures of earlier releases were taken at 890 ps.

Views
-----

``make views`` (run 031) wrote the GDS, the LEF, the Liberty views at SS and FF, the netlist, the SPEF, the spare list with 45 clusters, and the hand-off constraints of each grade, mode and corner. The LEF equals the released abstract by digest. The twelve hand-off constraint checks and the eight view checks (two grades, SS and FF, ideal and driven ports) passed, and the self-tests failed on every damaged, missing or other grade's view. The Liberty views are written once, at 800 ps, since the SS views written at 889 and at 800 ps were equal and the FF views differed only in ``core_clk``'s minimum period, by 0.0001 ps.

Sign-off
--------

Run 033, a first clean clone of 6943ca8 running ``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release``, rebuilt DEF 7f628850 and passed every own and view check, and then the crossings group of both grades failed:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc_config.snapshot_stop (ring_clk)
   to u_cdc_config.group_stop (core_clk).

Release 1.4 had listed that crossing under its spare-cell names in the configuration that release 1.5 retired, and no ``--only`` run of this release had included the crossings group. The run was stopped. The configuration crossing now lists ``STOP``'s copy with the rest of the configuration (e33075c), and the crossings group passed on both grades (6 of 6).

Run 034, a clean clone of e33075c with nothing else running, ran the same command:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5195 s
           note: survivor 18 (all): rtl/ceq_cdc_config.sv:138: u_cdc_config.finish inverted as the condition
           of 'group_stop <= snapshot_stop;', in the logic of u_cdc_config.group_stop
   PASS  gatesim      24 of 24 items passed, 5480 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS ceq_engine_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make: *** [Makefile:277: signoff] Error 2

The clone rebuilt DEF 7f628850, and every own check passed at both periods. The figures of both grades agree with run 032's record, and the rest are these:

.. list-table:: Run 034, release bars
   :header-rows: 1

   * - Figure
     - ``ceq_engine``, 889 ps
     - ``ceq_engine_1250``, 800 ps
   * - Setup at SS, TT, FF (func)
     - +132.95, +213.02, +253.60 ps
     - +43.95, +124.02, +164.60 ps
   * - Hold at SS, TT, FF
     - +26.93, +19.94, +12.03 ps
     - the same
   * - Scan shift, setup at SS
     - +6,242.7 ps
     - the same
   * - Clock spread on sign-off's parasitics, clock-path slew, port registers
     - 25.6 ps, 22.5 ps, 12.9 ps
     - the same
   * - Static drop, VDD
     - 1.69%
     - 1.72%
   * - Workload power at TT
     - 55.82 mW
     - 59.70 mW
   * - Coverage, lines and branches
     - 99.04%, 97.43%
     - the same
   * - Mutants, all and control
     - 96.7%, 85% (survivors 18; 91, 102, 108)
     - the same
   * - DRC, routing
     - 0 violations
     - 0 violations

Sign-off's clock spread (25.6 ps) lies beside the own check's 26.3 ps at SS on the flow's parasitics, so the two agree within 0.7 ps here, where release 1.3 differed by 4.7 ps at FF.

``make`` failed because the two sign-offs of ``make signoff`` run in sub-makes, and each sub-make remade the stamp of the synthesis inputs, which is written through a temporary file. One sub-make removed the other's file:

.. code-block:: text

   rm: cannot remove 'build/ceq_engine/synth/inputs.sha256.new': No such file or directory
   make[2]: *** [Makefile:57: build/ceq_engine/synth/inputs.sha256] Error 1
   make[2]: Target 'view-checks' not remade because of errors.

So the sub-make of ``ceq_engine`` went on to its sign-off without its view checks, and ended with an error at the end. The grade's view checks ran and passed. ``make view-checks`` in the same clone afterwards, on the same views, passed (the block's twelve hand-off constraint and view checks and the self-tests). 544f83d writes every content stamp through a file named after its own shell, as 82ea209 already did for the period stamp. A whole ``make signoff`` in a clean clone with that fix did not fit this session.

Peak memory, sampled every 10 s as the summed resident sets of each sign-off's processes: 20.4 GB for one sign-off, 31.0 GB in use on the machine with both running at five jobs each.

DRC windows (``make drc-windows`` over run 034's two draws, which take the same windows, and seed 2 of run 031):

.. code-block:: text

   windows judged in total: 150 of 437
   class     area um2  windows  judged  unjudged
   macro        12637      130      12       118
   channel       8237       80      30        50
   cells        18961      227     108       119

Every draw passed. The 287 windows never judged are listed in ``build/ceq_engine/drc_windows/windows.csv`` of that run.


What failed or went unchecked
-----------------------------

- ``make signoff`` in run 034's clean clone did not end in success, although both sign-offs passed at the release bars: the stamp race above skipped the block's view checks, which then passed when run by hand. The fix (544f83d) has not been through a clean clone's ``make signoff``.
- Run 033 was stopped when the crossings group found ``STOP``'s crossing unlisted. No ``--only`` run of this release before it had included the crossings group.
- No RTL edit of step 3 was made and no launch register was duplicated, because the placed layout met 800 ps without them. The failing endpoints after the tree (WNS -129.3 ps in run 028) were not classified, since the database before the tree's repair is not saved.
- Sign-off mutant 18 survives as in release 1.4 (96.7% of all mutants). Mutants 91, 102 and 108 rest on cone proofs.
- The core clock insertion at SS rose to 378.2 ps against release 1.3's 359.9 ps and the own check's bound of 400 ps.
- Hold at FF fell from +13.1 ps (run 030) to +12.03 ps with the denser M5 straps, above release 1.3's +11.4 ps. The 1.1 ps were not traced path by path.
- 287 of the 437 DRC windows were never judged.
- The drop of run 031 at 800 ps was read from a scratch configuration outside the repository that pointed at the trial build folder of the same DEF; run 034 gives it from the project's configurations.

