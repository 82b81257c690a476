Whole sign-off from a clean clone of the frozen RTL's layout
============================================================

This run cloned commit 41bac95 into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt every stage from synthesis to the GDS, ran the project's own checks of the final layout and then the whole sign-off with four jobs. It took 95 minutes of wall time. The final DEF has the sha256 12f6d7f4, the same layout as run 006, so the rebuild from committed files is exact at eight threads.

The verdict is SIGNOFF PASS: 28 groups passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The groups that run 006 left unfinished all passed here.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4715 s
         note: the deck ran on 88 of the die's 437 windows; --seed draws others
         note: 35243 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4903 s
   PASS  mutants      2 of 2 items passed, 5111 s
   SIGNOFF PASS ceq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

Slack is sign-off's, in ps, for each mode and corner. TNS is 0 wherever the slack is positive.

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
     - 31.2
     - 175.7
     - 224.4
     - 24.6
     - 14.5
     - 9.4
   * - ``shift``
     - 6,235.6
     - 6,470.6
     - 6,602.7
     - 24.6
     - 14.5
     - 9.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, placed cells with taps and fill
     - 75,018, 97,764
   * - Standard-cell area, utilization
     - 13,597 um2, 59.9%
   * - Router violations, DRC violations
     - 0, 0 (88 of 437 windows)
   * - Static drop, VDD and VSS
     - 2.46%, 1.91%
   * - Power on the workload at TT, of which macros
     - 55.19 mW, 24.79 mW
   * - Core clock insertion and skew (sign-off)
     - 336.9 ps, 28.6 ps
   * - Port register skew at SS, core_clk (limit 44.5 ps)
     - 16.9 ps
   * - Mutants caught, all and control
     - 100% (30 of 30), 85% (17 of 20)
   * - Coverage, lines and branches
     - 99.0%, 97.2%

The own checks all passed: floorplan (60 items), clock tree (core_clk 334.6 ps insertion and 29.7 ps skew), scan shift on 16 of 16 chains, four-state reset of the control outputs, SLVT share 6.4% and idle power 1.84% of full load at TT (0.623 of 33.82 mW).

What stayed open
----------------

The scan outputs of this layout follow the last flop of each chain, which has no reset, so they are unknown after reset in functional mode and the four-state check held only the control outputs. The cell count (75,018 against about 50,000) and the chain length (about 1,044 against 600) are missed targets in ``signoff/pending``. The three surviving mutants (91, 102 and 108) are not proved equivalent by sign-off. The DRC deck ran on a sample of windows, as the command does for a block of this size.
