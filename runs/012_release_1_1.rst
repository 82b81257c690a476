Release 1.1: SRAM clocks ahead of their registers, hold left to the routed repair
===============================================================================

Release 1.1 keeps the RTL, the outline and every target of release 1.0 and carries 3,823 hold buffers in place of 9,162. The layout (final DEF sha256 ab80b9fb) was first built and signed off in the working tree at commit 3ad4454, which wrote the record ``runs/signoff.csv`` (commit 06e7e72). Run 012 is a clean clone of e40f69f running ``make signoff`` with ``--record``, and run 013 the release bars on run 012's layout. Both passed, and their figures equal the working tree's. The sections below name the run that gave each figure.

Runs 012 and 013
----------------

Run 012 cloned commit e40f69f, whose layout scripts and record are those of 06e7e72, into an empty folder with the shared limits beside it and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Make rebuilt every stage from synthesis to the GDS and gave the same final DEF (ab80b9fb) as the working tree, wrote and checked the hand-off views and ran the own checks, all of which passed (floorplan 60 of 60 items, clock tree at SS, TT and FF, scan shift on 16 of 16 chains, four-state reset, SLVT 7.9%, idle 1.75%). The sign-off then passed, and the record it wrote equals the committed ``runs/signoff.csv`` line for line. Make took 89 minutes in all, beside run 013:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4068 s
   PASS  drc          3 of 3 items passed, 4113 s
   PASS  mutants      2 of 2 items passed, 4312 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 013 ran the release bars, ``signoff run signoff/ceq_engine.toml -j 3 --release --out build/signoff/release``, in a copy of run 012's checkout holding run 012's synthesized netlist and final layout, started once run 012's layout was built. It read the same DEF (ab80b9fb), GDS and netlist, compared its figures with the committed record, named no open item, and took 97 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5798 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ceq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 012's and the working tree's.

A first attempt of both runs stopped when the disk filled with the trials' build folders, and both were started again from empty folders once the space was freed.

Verdict of the working-tree run
-------------------------------

The working-tree run (``make signoff SIGNOFF_FLAGS=--record``, 87 minutes with the views and own checks, the sign-off at four jobs, its mutant group the longest at 71 minutes) passed every own check and the whole sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 602 s
         note: paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  drc          3 of 3 items passed, 4038 s
         note: the deck ran on 88 of the die's 437 windows; --seed draws others
         note: 33562 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4238 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off slack in ps (TNS is 0 throughout):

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
     - 39.7
     - 181.1
     - 231.9
     - 28.2
     - 16.3
     - 8.2
   * - ``shift``
     - 6,240.2
     - 6,473.6
     - 6,603.4
     - 28.2
     - 16.3
     - 8.2

Causes
------

Run 009's paths record showed the SRAM clock pins later than the flops that launch into them: 8 to 32 ps at FF and 28 to 79 ps at SS against the median launching flop, which cost about six hold buffers on every SRAM input (4,713 in all) against the macros' 50 ps hold time. The clock tree stage set the macro pins aside while the tree was built and hung them back on their port gates afterwards, so the tree balanced each port gate's clock pin with the registers' clock pins and never saw the gate, its 25 fF load and its wire (about 26 ps at FF and 53 ps at SS, midway between early and late). The pins now stay on their gates through the build, and the tree builder, which counts the time behind the design's own gates, balances the macro pins themselves.

The macros are then scheduled ahead. While the tree is built, each port gate's clock is led by buffers that the builder counts into the pin's path and that are taken out once the tree stands, three for the bin buffers, the matrix store and both scratch ports, one for the decision buffers. The specification's SRAM clock schedule derives these counts from setup into the macros, hold out of them at SS, TT and FF and the setup of the port gates' enables.

The repairs before routing buffered more than the routed layout needed, because they time estimated wires and each kept 10 ps of hold in hand. 4,075 of run 009's 9,162 buffers sat on paths with more than 10 ps of hold on the routed layout. The tree stage and the global-route stage no longer ask for hold repair. The global-route setup repair still mends the misses that remain to about 0 ps in its last pass (674 buffers here), and the routed repair, which times extracted wires, keeps its 10 ps margin (findings 24 and 25 of the design review).

Trials
------

Each trial ran from run 009's placement to the routed layout in about four minutes at four threads, with the working tree's scripts and the stage changed by an environment setting, and was judged after the tree and on the routed layout. Flow figures, in ps and um2:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 12 10

   * - Trial
     - Hold FF after the tree
     - Hold buffers
     - Clock buffers
     - Setup SS
     - Hold FF
     - Area
   * - Run 009 (release 1.0)
     - -53.1
     - 9,162
     - 844
     - +23.8
     - +10.1
     - 23,219
   * - Macro pins kept on their gates
     - -40.1
     - 7,342
     - 862
     - +41.5
     - +10.4
     - 23,043
   * - and hold repair at margin 0 before routing
     - -40.1
     - 7,205
     - 862
     - +42.0
     - +10.2
     - 23,022
   * - and no hold repair asked before routing
     - -40.1
     - 5,838
     - 862
     - +40.5
     - +10.6
     - 22,920
   * - and the builder's own latency mode, macros 15, 25 or 40 ps early
     - -28.5 to -20.8
     - 4,897 to 4,307
     - 1,102 to 1,174
     - +27.7 to +40.3
     - +11.8 to +11.9
     - 22,851 to 22,882
   * - and two or three leads on all but the decision buffers
     - -17.6, -24.5
     - 4,704, 4,192
     - 884, 873
     - +28.9, +39.3
     - +11.4, +10.8
     - 22,811, 22,780
   * - and three leads, one on the decision buffers (release 1.1)
     - -21.4
     - 3,823
     - 917
     - +34.8
     - +10.7
     - 22,753
   * - and four leads, one on the decision buffers
     - -16.8
     - 3,517
     - 872
     - +29.8
     - +11.1
     - 22,714
   * - Release 1.1 with hold repair at margin 0 at the tree
     - -21.4
     - 4,382
     - 917
     - +30.3
     - +12.0
     - 22,774

The tree builder's own mode for latencies set on pins built the schedule too, but it added 240 to 310 clock buffers and made the ring tree 55 ps deeper, so the lead buffers were kept instead. With three leads and none on the decision buffers, those two macros were 9 to 14 ps behind their launching flops at SS, so they take one. A fourth lead saved 306 more hold buffers but took the worst port gate enable setup at SS from +150 to +112 ps and setup into the matrix store from +130 to +95 ps, so three were kept. The trials' setup at SS moves by several picoseconds from one tree to the next, because the tree builder's result changes with any change of its sinks. At global route, before that stage's repair, setup at SS read -6.8 to +20.2 ps over the trials and hold at FF -5.3 to -34.4 ps, the lower figures where no hold repair ran at the tree, and every trial then closed on the routed layout with no router violation. A rebuild of release 1.1 at four threads gave the same DEF as at eight.

Before and after
----------------

Sign-off figures are from the working-tree run, flow figures from the layout's own parasitics (``runs/012_paths.txt``), and run 009's from its record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 009 (release 1.0)
     - Release 1.1
   * - Cells in the final netlist
     - 90,428
     - 85,260
   * - Hold buffers, all
     - 9,162 (791.0 um2)
     - 3,823 (303.6 um2)
   * - on SRAM inputs, scan shift, functional paths, logic
     - 4,713, 856, 3,263, 330
     - 732, 434, 2,595, 62
   * - on paths above the 10 ps margin (upper estimate)
     - 4,075
     - 1,539
   * - Clock buffers
     - 844
     - 917
   * - Standard-cell area (sign-off)
     - 12,957 um2
     - 12,491 um2
   * - Routed utilization (own clock check)
     - 58.3%
     - 57.1%
   * - Signal wire length (sign-off)
     - 635,790 um
     - 622,992 um
   * - Setup at SS, flow and sign-off
     - +23.8 ps, +33.8 ps
     - +34.8 ps, +39.7 ps
   * - Hold at FF, flow and sign-off
     - +10.1 ps, +7.2 ps
     - +10.7 ps, +8.2 ps
   * - Core clock insertion at SS, TT, FF (own check)
     - 333.6, 250.0, 203.1 ps
     - 345.2, 252.1, 200.4 ps
   * - Core clock skew at SS, TT, FF (own check)
     - 26.8, 19.7, 18.0 ps
     - 24.9, 16.4, 16.5 ps
   * - Ring clock insertion and skew at SS, TT, FF (own check)
     - 121.2 / 7.4, 89.0 / 6.2, 71.4 / 5.9 ps
     - 120.9 / 7.3, 88.8 / 6.1, 71.2 / 5.9 ps
   * - Clock latency and skew, port registers from the mean (sign-off)
     - 336.0 ps, 25.3 ps, 9.0 ps
     - 348.5 ps, 25.6 ps, 11.3 ps
   * - Power on the workload at TT, of which SRAMs and clock
     - 54.60 mW, 24.79 mW, 9.86 mW
     - 54.42 mW, 24.79 mW, 9.91 mW
   * - Idle over full load at TT (own check)
     - 1.93% (0.638 of 33.09 mW)
     - 1.75% (0.576 of 32.96 mW)
   * - Static drop, VDD and VSS
     - 2.33%, 2.07%
     - 2.06%, 1.97%
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - DRC windows judged over seven draws
     - 270 of 437 (counted again by via)
     - 264 of 437
   * - SLVT share (own check)
     - 8.0%
     - 7.9%

The SRAM input buffers fell from 5.9 to 1.5 a pin. The scan, functional and logic classes fell because no repair before routing pads them to 10 ps on estimated wires any more. The core tree is 11.6 ps longer at SS than in run 009, with 73 more clock buffers, and its skew is smaller at every corner. The length is in the trunk, which takes 96.5 ps from the pin to the root gate against 82.2 ps: its first buffer is a BUFx3 in place of a BUFx8, and the root gate ended at (100.8, 121.1) um, 127 um from the pin against 112, while the tree below the root gate is 5.5 ps shorter. The clock power rose by 0.05 mW, while the rest of the standard cells' power fell by 0.23 mW.

Hold on both parasitics
-----------------------

Section 10 of ``runs/012_paths.txt`` times hold at FF on the flow's parasitics and on sign-off's, in the same timer set-up, and agrees with sign-off's report within 0.045 ps. The worst path, bin buffer 0's write data from the ingest registers, reads +10.7 ps on the flow's parasitics and +8.2 ps on sign-off's, a gap of 2.4 ps. On the flop-to-flop paths among the ten worst the gap is -0.1 to +0.7 ps:

.. code-block:: text

          flow  sign-off  report  difference   endpoint
    1.   +10.7      +8.2    +8.2        +2.4   u_bin_buf[0].u_macro/wd_in[57]
    2.   +11.4     +11.1   +11.1        +0.3   u_accum.cross_ring[1812]$_DFFE_PP_/D
    3.   +11.5     +11.3       -        +0.2   u_bin_fetch.lane_bins[218]$_DFFE_PP_/SI
    4.   +11.6     +11.4       -        +0.2   u_solver.out_entries[24]$_DFFE_PP_/SI
    5.   +11.6     +11.4       -        +0.2   u_bin_fetch.lane_bins[28]$_DFFE_PP_/SI
    6.   +11.6     +11.7       -        -0.1   u_accum.cross_ring[741]$_DFFE_PP_/SI
    7.   +11.6     +11.5       -        +0.1   u_solver.u_engine_equalizer.u_datapath.accumulator_q[30]$_DFFE_PP_/SI
    8.   +11.6     +11.2   +11.2        +0.4   u_solver.u_engine_equalizer.u_root.radicand[4]$_SDFFE_PP0P_/SI
    9.   +11.6     +11.5       -        +0.1   g_lane[1].u_lane.vector_x[97]$_DFFE_PP_/SI
   10.   +11.6     +11.6       -        +0.0   g_lane[2].u_lane.middle_bins[56]$_DFFE_PP_/SI

Over all 35,121 endpoints the difference is +0.6 ps at the median (-5.5 to +7.1 ps). The gap at the worst path stays within the 2.9 ps that the routed repair's margin allows for (finding 24), so the margin stays at 10 ps.

SRAM clock schedule
-------------------

Sections 4, 8 and 9 of ``runs/012_paths.txt`` give, for each macro and corner, the clock arrival against the launching and capturing flops, setup and hold into and out of the macro and the port gates' gating checks. Against the median launching flop the bin buffers, the matrix store and both scratch ports arrive 49 to 54 ps early at SS, 37 to 39 ps at TT and about 30 to 32 ps at FF, and the decision buffers 11 to 17, 7.5 to 13 and 6 to 11.5 ps. Both scratch ports arrive within 0.3 ps of each other. Setup into the macros at SS is +69.9 ps or more (decision buffers, against +42.5 ps in run 009), hold out of the macros +92.4 ps or more at every corner, and the port gates' enables have +150.2 ps or more of setup at SS.

The same record on release 1.0's layout (``runs/009_paths_sram_clocks.txt``, written by the same ``make paths`` on DEF 880bb9ba) gives the figures before. Offsets are the macro pin's arrival minus its median launching flop's, in ps, and the scratch gives its read port (the write port is within 2 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 9 10 21 14

   * - Macro
     - Release
     - Offset SS / TT / FF
     - Hold buffers on its inputs
     - Setup into, SS
     - Hold out of, SS / TT / FF
     - Port gate setup SS / hold FF
   * - ``u_bin_buf[0]``
     - 1.0
     - +60.4 / +34.5 / +18.7
     - 838
     - +259.6
     - +264.0 / +237.6 / +219.5
     - +404.0 / +97.8
   * -
     - 1.1
     - -52.6 / -38.2 / -30.1
     - 139
     - +251.8
     - +153.4 / +161.2 / +162.1
     - +190.4 / +181.0
   * - ``u_bin_buf[1]``
     - 1.0
     - +55.7 / +30.7 / +15.6
     - 832
     - +262.4
     - +296.9 / +262.0 / +240.8
     - +310.9 / +142.0
   * -
     - 1.1
     - -50.3 / -38.2 / -31.4
     - 111
     - +239.6
     - +204.3 / +199.9 / +195.2
     - +176.9 / +195.1
   * - ``u_bin_buf[2]``
     - 1.0
     - +58.9 / +33.6 / +18.5
     - 872
     - +260.0
     - +268.5 / +239.9 / +221.7
     - +404.3 / +97.5
   * -
     - 1.1
     - -52.4 / -39.0 / -30.8
     - 157
     - +252.3
     - +161.6 / +165.7 / +165.8
     - +192.0 / +179.7
   * - ``u_bin_buf[3]``
     - 1.0
     - +55.8 / +30.2 / +14.9
     - 808
     - +262.8
     - +289.1 / +258.3 / +239.0
     - +309.3 / +143.7
   * -
     - 1.1
     - -49.0 / -37.2 / -31.2
     - 165
     - +239.8
     - +185.5 / +188.3 / +187.7
     - +177.8 / +194.1
   * - ``u_dec_buf[0]``
     - 1.0
     - +27.7 / +19.1 / +14.1
     - 184
     - +42.5
     - +196.9 / +196.3 / +192.1
     - +264.2 / +97.3
   * -
     - 1.1
     - -16.6 / -13.1 / -11.5
     - 3
     - +72.5
     - +171.6 / +178.2 / +177.8
     - +238.6 / +126.2
   * - ``u_dec_buf[1]``
     - 1.0
     - +78.8 / +49.1 / +32.4
     - 184
     - +42.8
     - +276.1 / +250.9 / +232.7
     - +231.3 / +109.1
   * -
     - 1.1
     - -11.0 / -7.5 / -6.0
     - 4
     - +69.9
     - +179.1 / +188.5 / +190.1
     - +209.8 / +144.8
   * - ``u_mat_store``
     - 1.0
     - +29.5 / +16.1 / +8.2
     - 470
     - +98.2
     - +160.9 / +163.8 / +165.3
     - +199.6 / +120.4
   * -
     - 1.1
     - -51.9 / -38.9 / -31.5
     - 0
     - +129.9
     - +92.4 / +119.1 / +133.2
     - +150.2 / +164.4
   * - ``u_scratch``
     - 1.0
     - +64.7 / +36.4 / +20.2
     - 525
     - +237.7
     - +249.1 / +223.4 / +208.2
     - +179.8 / +125.9 (read), +226.8 / +126.0 (write)
   * -
     - 1.1
     - -53.8 / -38.4 / -30.0
     - 153
     - +186.1
     - +135.5 / +149.5 / +156.4
     - +164.6 / +141.0 (read), +192.1 / +104.3 (write)

``make paths`` now checks the schedule: every macro clock pin must arrive at or ahead of its median launching flop at SS, TT and FF. On this layout the latest is decision buffer 1 at FF, -6.0 ps. On release 1.0's layout the same check fails at all 27 pin arrivals, the worst decision buffer 1 at SS, +78.8 ps.

Setup out of every macro grew by the lead (bin buffer 0 from +290.4 to +395.8 ps at SS), and the worst hold into a macro at FF stays the bin buffers' write data from the ingest registers (+10.7 ps).

DRC windows
-----------

Besides the run's own draw, the DRC group alone ran on a copy of the same layout with seeds 2 to 7, each with its own ``--out``. Every draw passed, and ``make drc-windows`` counted the windows:

.. code-block:: text

   default seed: 88 of 437 windows, 88 not judged before, 33562 markers in 13 rules
   seed 2: 88 of 437 windows, 59 not judged before, 34708 markers in 16 rules
   seed 3: 88 of 437 windows, 37 not judged before, 33567 markers in 14 rules
   seed 4: 88 of 437 windows, 23 not judged before, 35837 markers in 13 rules
   seed 5: 88 of 437 windows, 27 not judged before, 37171 markers in 14 rules
   seed 6: 88 of 437 windows, 21 not judged before, 34400 markers in 13 rules
   seed 7: 88 of 437 windows, 9 not judged before, 36365 markers in 15 rules
   windows judged in total: 264 of 437

All 245,610 markers lie in 16 of the 17 rules that stock blocks break too and that run 009's draws found. The deck draws windows weighted by signal wire, so the 173 windows never judged are the emptiest. Classed by where they lie, with their signal wire:

.. code-block:: text

   class     area um2  windows  judged  unjudged  wire judged  wire unjudged
   macro        12637      130      34        96        42053          42647
   channel       8237       80      62        18       155730          22935
   cells        18961      227     168        59       337763          21863

   wire per window in um, min / median / max
   macro    judged 0.0 / 1413.6 / 2676.4    unjudged 0.0 / 225.1 / 2325.9
   channel  judged 458.5 / 2574.3 / 6010.0  unjudged 242.7 / 826.3 / 3678.3
   cells    judged 116.7 / 1921.1 / 5367.0  unjudged 0.0 / 53.8 / 2169.0

More than half of the unjudged windows lie over the SRAMs, which are black boxes to the deck, and carry only the wires that cross them. The channels are the strips between the macros' halos and the pin channels beside their pin edges, where the hold buffers and the ingest and fetch registers stand. Of the 59 unjudged windows in the standard-cell area, 30 lie along the north edge above the logic (median 11 um of wire) and 13 in the south-east corner below the result stage (median 40 um), where little is placed, and 16 are spread out with up to 2,169 um.

What stayed open
----------------

Nothing stands in the open list. The 173 unjudged DRC windows are listed above. The SRAM figures rest on typical-only views. The core tree's insertion at SS rose by 11.6 ps, within the clock check's 400 ps. Holding the root gate in place and sizing the trunk's first buffer would win most of it back, and are left to a later release, since either changes the layout that runs 012 and 013 signed off.
