Gated scan outputs, leaf balance and the hand-off views
=======================================================

This run cloned commit 062a0f9 into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: every stage from synthesis to the GDS, the hand-off views, the own checks of the final layout and the whole sign-off with four jobs, in 83 minutes of wall time. The final DEF has the sha256 9519bdc2, the same as the trial build in the working tree.

Changes since run 007
---------------------

Each scan chain now reaches its ``scan_out`` through an AND2 with ``scan_en``, so the outputs are low in functional mode and the four-state reset check holds them again. The gates first broke sign-off's port buffer item, because a port that is constant under case analysis gets no buffer at placement. Placement now lifts the case on ``scan_en`` while the ports are buffered.

The new placement gave a core_clk skew of 32.7 ps in the own clock check (limit 30). Leaf clock gates of six registers each sat at both ends of the spread, 318 ps and 351 ps, set apart by their size and flavour. The ECO stage now starts with a leaf balance at SS alone, which swaps the leaf driver of every register within 2 ps of either end between LVT and SLVT. This keeps footprint and wires, and 42 drivers in three rounds brought the spread to 27.3 ps:

.. code-block:: text

   balance round 1: core_clk arrivals 318.1 to 350.8 ps, spread 32.7 ps
   balance round 2: core_clk arrivals 320.3 to 348.5 ps, spread 28.2 ps
   balance round 3: core_clk arrivals 320.3 to 347.5 ps, spread 27.3 ps
   balance: 42 leaf drivers swapped

The routed repair then ran as its own stage and mended the fast-corner hold from +1.3 ps to +9.9 ps. ``make views`` wrote the abstract and the SS and FF timing views, each corner in a session of its own.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4301 s
         note: the deck ran on 88 of the die's 437 windows; --seed draws others
         note: 34169 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4306 s
   PASS  mutants      2 of 2 items passed, 4554 s
   SIGNOFF PASS ceq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off slack in ps, for each mode and corner (TNS is 0 throughout):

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
     - 32.9
     - 157.8
     - 207.7
     - 24.7
     - 14.6
     - 9.5
   * - ``shift``
     - 6,231.8
     - 6,467.3
     - 6,600.8
     - 24.7
     - 14.6
     - 9.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - This run
   * - Placed cells with taps and fill, standard-cell area
     - 97,764, 13,597 um2
     - 96,741, 13,485 um2
   * - Utilization
     - 59.9%
     - 59.6%
   * - Router and DRC violations
     - 0, 0
     - 0, 0 (88 of 437 windows)
   * - Static drop, VDD and VSS
     - 2.46%, 1.91%
     - 2.37%, 2.07%
   * - Power on the workload at TT
     - 55.19 mW
     - 55.04 mW
   * - Core clock insertion, skew (sign-off)
     - 336.9 ps, 28.6 ps
     - 336.5 ps, 26.0 ps
   * - Core clock insertion, skew (own check)
     - 334.6 ps, 29.7 ps
     - 333.1 ps, 27.3 ps
   * - Port register skew at SS
     - 16.9 ps
     - 9.5 ps
   * - Idle power over full load at TT (own check)
     - 1.84%
     - 1.90% (0.638 of 33.61 mW)
   * - SLVT share (own check)
     - 6.4%
     - 6.7%

The own checks all passed: floorplan (60 items, every scan output gated), clock tree, scan shift on 16 of 16 chains, four-state reset with ``scan_out`` held (2,231 core and 496 ring samples, none unknown), SLVT share and idle power.

What stayed open
----------------

The cell count (75,018 at synthesis against about 50,000) and the chain length (1,043 to 1,044 flops against 600) are missed targets. The proofs of the three surviving mutants end undecided. The DRC deck ran on a sample of windows, as the command does for a block of this size. The timing views leave out the exceptions with ``-through`` or ``-to``, and no check of the views against the netlist was run beyond their being written.
