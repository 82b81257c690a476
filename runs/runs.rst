Runs
====

One row for each synthesis or layout run that decided something. Slack figures are at the slow corner in ps, setup (WNS, TNS) and hold, as the run's own timing reported them. Area is the standard-cell area in um2, macros excluded. The record of each run is in the file named in the first column. ``runs/signoff.csv`` holds the sign-off figures of the current release: since release 1.5 the ``ceq_engine`` rows (889 ps) and the ``ceq_engine_1250`` rows (800 ps) of final DEF 7f628850, recorded by run 032 over the figure groups. The rows of earlier releases stand in the file's history: release 1.1 recorded at 3ad4454 and committed as 06e7e72, release 1.2 by run 016, release 1.3 by runs 020 and 023 and release 1.4 by run 025. Runs 028 to 030 give the flow's area (its design area less the macros), the sign-off runs the sign-off's. Run 011's area is the solver's cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 8 8 8 8 8 8 6

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Flops
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``001_first_synthesis``
     - 47793f2
     - synthesis, LANES 3, 4, 5
     - 76,733 / 85,634 / 94,722
     - 17,538 at 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``002_first_route``
     - e86eed3
     - detailed route
     - not recorded
     - 15,914
     - -15.0
     - -47.8
     - 6.3 (FF 3.6)
     - 0
     - 3, then 0
     - 23,558
   * - ``003_routed_repair``
     - 251e931
     - GDS, sign-off slack and electrical
     - 97,948
     - 15,914
     - 9.5
     - 0
     - 25.0 (FF 8.9)
     - 0
     - 0
     - 23,694
   * - ``004_first_signoff``
     - 7fad4e5
     - GDS, full sign-off
     - 98,019
     - 15,914
     - 14.6 (sign-off 24.9)
     - 0
     - 16.0 (FF 7.0, sign-off 6.9)
     - 0
     - 0 (deck 2)
     - 23,859
   * - ``005_signals_from_m2``
     - d9fca84
     - GDS, full sign-off
     - 99,240
     - 15,914
     - 27.5 (sign-off 41.7)
     - 0
     - 27.2 (FF 10.0, sign-off 9.5)
     - 0
     - 0 (deck 0)
     - 23,886
   * - ``006_frozen_rtl_signoff``
     - edcf736
     - GDS, own checks, sign-off in part
     - 97,764
     - 15,914
     - 23.5 (sign-off 31.2)
     - 0
     - 25.0 (FF 9.4, sign-off 9.4)
     - 0
     - 0 router, deck not finished
     - 23,858
   * - ``007_clean_clone_signoff``
     - 41bac95
     - clean clone, GDS, own checks, full sign-off: PASS
     - 97,764
     - 15,914
     - 23.5 (sign-off 31.2)
     - 0
     - 25.0 (FF 9.4, sign-off 9.4)
     - 0
     - 0 (deck 0)
     - 23,858
   * - ``008_gated_scan_signoff``
     - 062a0f9
     - clean clone, GDS, views, own checks, full sign-off: PASS
     - 96,741
     - 15,914
     - 26.6 (sign-off 32.9)
     - 0
     - 25.3 (FF 9.9, sign-off 9.5)
     - 0
     - 0 (deck 0)
     - 23,747
   * - ``009_release_1_0``
     - 5e9c32b
     - clean clone, GDS, checked views, own checks, full sign-off: PASS
     - 90,428
     - 15,914
     - 23.8 (sign-off 33.8)
     - 0
     - 24.5 (FF 10.1, sign-off 7.2)
     - 0
     - 0 (deck 0)
     - 23,219
   * - ``009_release_1_0`` (run 010)
     - 664a72f
     - release bars on run 009's layout, record compared: PASS
     - 90,428
     - 15,914
     - sign-off 33.8
     - 0
     - sign-off 7.2 (FF)
     - 0
     - 0 (deck 0)
     - 23,219
   * - ``011_solver_cells``
     - be8ca0c
     - synthesis of the solver alone, cells by function
     - 35,048 (35,797 with modules kept)
     - 4,889
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,167 (4,223)
   * - ``012_release_1_1``
     - e40f69f
     - clean clone, GDS, checked views, own checks, full sign-off: PASS
     - 85,260
     - 15,914
     - 34.8 (sign-off 39.7)
     - 0
     - 27.5 (FF 10.7, sign-off 8.2)
     - 0
     - 0 (deck 0)
     - 22,753
   * - ``012_release_1_1`` (run 013)
     - e40f69f
     - release bars on run 012's layout, record compared: PASS
     - 85,260
     - 15,914
     - sign-off 39.7
     - 0
     - sign-off 8.2 (FF)
     - 0
     - 0 (deck 0)
     - 22,753
   * - ``014_release_1_2`` (run 014)
     - 2b95b58
     - clean clone, release 1.1 rebuilt, functional ECO, views; own clock check FAIL (skew 33.7 ps core, 41.4 ps ring at SS)
     - 85,581
     - 15,954
     - 34.7
     - 0
     - 28.6 (FF 9.3)
     - 0
     - 0
     - 22,788
   * - ``014_release_1_2`` (run 015)
     - 2b95b58
     - release 1.1's layout (ab80b9fb) from the release 1.2 checkout, full sign-off with record: PASS
     - 85,260
     - 15,914
     - sign-off 39.7
     - 0
     - sign-off 8.2 (FF)
     - 0
     - 0 (deck 0)
     - 22,753
   * - ``014_release_1_2`` (run 016)
     - 7121dfd
     - clean clone, functional ECO (DEF 6a1b954d), checked views, own checks, full sign-off of ``ceq_engine_eco`` with record: PASS
     - 85,572
     - 15,954
     - 34.7 (sign-off 39.8)
     - 0
     - 28.6 (FF 8.6, sign-off 8.4)
     - 0
     - 0 (deck 0)
     - 22,788
   * - ``014_release_1_2`` (run 017)
     - 2b95b58
     - release bars on release 1.1's layout, record compared: PASS
     - 85,260
     - 15,914
     - sign-off 39.7
     - 0
     - sign-off 8.2 (FF)
     - 0
     - 0 (deck 0)
     - 22,753
   * - ``014_release_1_2`` (run 018)
     - 7121dfd
     - release bars on the ECO layout, frozen group and record compared: PASS; DRC seeds 2 to 7 beside it: PASS, 264 of 437 windows judged
     - 85,572
     - 15,954
     - sign-off 39.8
     - 0
     - sign-off 8.4 (FF)
     - 0
     - 0 (deck 0)
     - 22,788
   * - ``019_release_1_3`` (run 019)
     - 78ebc92 to bcc90c4
     - sign-off groups, own checks and two clean clones' ``make signoff`` on the first layouts with spares, which stopped: faults found and mended (spare tie name, a ring spare gate not opening in reset, pins and RVT layers in the abstract, clock skew 33.2 ps at SS, the SS view's miss, the chain tracers)
     - 86,548 (last)
     - 16,068
     - 29.8 to 45.2
     - 0
     - 25.2 (FF 12.0)
     - 0
     - 0
     - 12,659
   * - ``019_release_1_3`` (run 020)
     - 9db3662
     - clean clone, ``make signoff`` with ``--record``: every own check passed, one view check missed, SIGNOFF PASS, 28 groups, record written
     - 86,548
     - 16,068
     - 45.2 (sign-off 49.5)
     - 0
     - 25.2 (FF 12.0, sign-off 11.4)
     - 0
     - 0 (deck 0)
     - 12,659
   * - ``019_release_1_3`` (run 021)
     - 2ec41d5
     - figure groups recorded on the release layout (DEF d9d7dc20) in the working checkout: 12 groups passed
     - 86,548
     - 16,068
     - sign-off 49.5
     - 0
     - sign-off 11.4 (FF)
     - 0
     - n/a
     - 12,659
   * - ``019_release_1_3`` (run 022)
     - bcc90c4
     - release bars on the release layout, record compared: PASS, 29 groups, record 17 of 17
     - 86,548
     - 16,068
     - sign-off 49.5
     - 0
     - sign-off 11.4 (FF)
     - 0
     - 0 (deck 0)
     - 12,659
   * - ``023_release_1_4`` (run 023)
     - 1dcbf78
     - clean clone, ``make signoff --record``: block PASS, 28 groups, record equal to run 020's; the ECO's run killed by the out-of-memory killer
     - 86,548
     - 16,068
     - sign-off 49.5
     - 0
     - sign-off 11.4 (FF)
     - 0
     - 0 (deck 0)
     - 12,659
   * - ``023_release_1_4`` (run 024)
     - 1dcbf78
     - release bars on the ECO layout in run 023's clone: PASS, 30 groups, record 18 of 18; 0 cells added, removed, moved, resized
     - 86,548
     - 16,068
     - sign-off 48.9
     - 0
     - sign-off 11.4 (FF)
     - 0
     - 0 (deck 0)
     - 12,659
   * - ``023_release_1_4`` (run 025)
     - 1dcbf78
     - ECO figure groups with ``--record`` in run 023's clone: 12 groups passed, 16 figures
     - 86,548
     - 16,068
     - sign-off 48.9
     - 0
     - sign-off 11.4 (FF)
     - 0
     - n/a
     - 12,659
   * - ``023_release_1_4`` (run 026)
     - 1dcbf78
     - ECO whole run with ``--record`` again: stopped unfinished, 26 groups passed
     - 86,548
     - 16,068
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,659
   * - ``023_release_1_4`` (run 027)
     - b85e54f to c063e4f
     - working tree on DEF 5321efc5: group runs, DRC seeds 2 to 7 (all passed), own checks, views, masks, changed paths
     - 86,548
     - 16,068
     - flow 45.2
     - 0
     - flow 12.0 (FF)
     - 0
     - 0 (deck 0)
     - 12,659
   * - ``028_release_1_5`` (run 028)``
     - d1096bf
     - step 1 at 800 ps: the flow as it stood, to DEF 8e5d2c77, and sign-off's timing groups (8 passed); placed WNS -75.1, TNS -4,304.9, 212 endpoints
     - 87,009
     - 16,081
     - sign-off 46.3
     - 0
     - sign-off 10.4 (FF)
     - 0
     - 0
     - 12,948
   * - ``028_release_1_5`` (run 029)
     - 402bc67, ab1e8b1
     - step 2: clock inverters barred (DEF f4db8884), then routed hold aimed at 13 ps (DEF ec256b04)
     - 87,572 / 88,936
     - 16,081
     - flow 42.7 / 42.7
     - 0
     - flow 10.2 / 13.4 (FF)
     - 0
     - 0
     - 12,963 / 13,074
   * - ``028_release_1_5`` (run 030)
     - d7e0bea
     - step 2: setup repaired at placement (placed WNS +9.2, TNS 0), DEF 04f727e2; sign-off timing, power and drop of both grades, drop 2.94%
     - 89,426
     - 16,081
     - sign-off 43.5
     - 0
     - sign-off 13.1 (FF)
     - 0
     - 0
     - 13,162
   * - ``028_release_1_5`` (run 031)
     - fa56cca
     - M5 straps at 5.4 um, DEF 7f628850, the release layout: own checks, views, paths, equivalence, DRC seed 2 passed; drop 1.72%
     - 89,634
     - 16,081
     - sign-off 44.0
     - 0
     - sign-off 12.0 (FF)
     - 0
     - 0
     - 12,964
   * - ``028_release_1_5`` (run 032)
     - 3cce13a, working tree
     - record of both grades (``--only`` figure groups): 12 groups passed each, 16 figures each
     - 89,634
     - 16,081
     - sign-off 44.0 (800), 133.0 (889)
     - 0
     - sign-off 12.0 (FF)
     - 0
     - n/a
     - 12,964
   * - ``028_release_1_5`` (run 033)
     - 6943ca8, clean clone
     - ``make signoff`` with the release bars: stopped, crossings group failed on an unlisted crossing
     - 89,634
     - 16,081
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 12,964
   * - ``028_release_1_5`` (run 034)
     - e33075c, clean clone
     - ``make signoff`` with the release bars: SIGNOFF PASS for both grades, 29 groups each, record 18 of 18; make ended with an error (stamp race, the block's view checks skipped, then passed by hand)
     - 89,634
     - 16,081
     - sign-off 44.0 (800), 133.0 (889)
     - 0
     - sign-off 12.0 (FF)
     - 0
     - 0 (deck 0)
     - 12,964
   * - ``035_release_1_6`` (run 035)
     - 442a7ac to b8a03e7, working tree
     - ``make final`` to DEF 9e51deeb, own checks and views, ``--record --only`` of both grades: every group passed but bench and gatesim (the run ``resets``, mended in e5eef9f), record written
     - 89,261
     - 16,086
     - flow +42.3 (800)
     - 0
     - flow 13.2 (FF)
     - 0
     - n/a
     - 12,900
   * - ``035_release_1_6`` (run 036)
     - 1fb63e1, clean clone
     - ``make signoff`` with the release bars: SIGNOFF PASS for ``ceq_engine_1250``; ``ceq_engine`` failed its record alone (release 1.5's, still in that commit)
     - 89,261
     - 16,086
     - sign-off 44.9 (800), 133.9 (889)
     - 0
     - sign-off 10.8 (FF)
     - 0
     - 0 (deck 0)
     - 12,900
   * - ``035_release_1_6`` (run 037)
     - b8a03e7, clean clone
     - ``make signoff-block`` with the release bars: SIGNOFF PASS, 29 groups, record 18 of 18, make ended with success
     - 89,261
     - 16,086
     - sign-off 133.9 (889)
     - 0
     - sign-off 10.8 (FF)
     - 0
     - 0 (deck 0)
     - 12,900
