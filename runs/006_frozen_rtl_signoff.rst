Frozen RTL, rebuilt layout and the third sign-off run
=====================================================

This run rebuilt every stage from the frozen RTL (commit e6bd90d, 75,018 cells at synthesis) with the scan fixes of commits 7d85c52 and 85b3432, and started the whole sign-off on the final layout with ``--record`` (``signoff run signoff/ceq_engine.toml -j 4 --record``). The layout is the one of commit edcf736 and later, whose final DEF has the sha256 12f6d7f4.

Causes of the run 005 failures
------------------------------

Run 005 failed gate simulation on the synthesized netlist as well as the final one, at the first estimate beat of ``workload``, while the equivalence check proved both netlists equal to the RTL. The solver bench, run on a netlist of each solver unit in turn, failed only on the loader. Synthesis read the stream index ``2'((2 * (w - 4) + slot) % 4)`` as one that can pass the end of a four-entry array (its warning SV-276), so half of the cross sums took another stream's headroom. The index is now formed from bits, and the top testbench passes all twelve runs on the synthesized netlist from a random start (``workload`` prints 16.024 and 0 there too).

The mutant run's bench failed on the RTL as its reader takes it, because that reader kept only column 0 of ``mat_wdata[28*i +: 28] <= coefficient`` beside a constant write to the same vector (1,320 failures of the solver bench on the solver as read that way). A case on the column cured it.

The shift simulation then showed every chain putting out x: synthesis ties the test enable of the 2,147 clock gates it infers low. The scan swap now moves them onto ``scan_en``, and all 16 chains shift. The structure check's 16 scan outputs with two drivers came from a buffer that synthesis put on each constant scan output and that the stitch left behind; the stitch now removes it with its tie.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This run
   * - Setup slack at SS, func (sign-off slack group)
     - 41.7 ps
     - 31.2 ps
   * - Hold slack at FF (sign-off)
     - 9.5 ps
     - 9.4 ps
   * - Hold slack at SS (sign-off)
     - 25.2 ps
     - 24.6 ps
   * - Cells after routing, cell area
     - 99,240, 13,624 um2
     - 97,764, 23,858 um2 with taps and fill
   * - Core clock insertion, skew (own check, mean of early and late)
     - 331 ps, 28.3 ps (sign-off)
     - 334.6 ps, 29.7 ps
   * - Idle power over full load at TT (own check, extracted)
     - not run
     - 0.623 of 33.82 mW, 1.84%
   * - Static drop, VDD and VSS (sign-off)
     - not run
     - 2.46%, 1.91%
   * - SLVT share of the final cells
     - not recorded
     - 6.4%

The sign-off groups that had finished when this record was written all passed: lock, design, size, structure, grid, placement, equiv, crossings, lvs, parasitics, electrical, slack, corners, bench, coverage, constrained, exceptions, clocks, sdc, power, ir, routing and macros. Power ran the workload on the final netlist, so that run at least passed at gate level. The static drop, with each SRAM at 2.5 mW and their typical-only views, is an estimate:

.. code-block:: text

   VDD  Worstcase IR drop: 1.72e-02 V   Percentage drop  : 2.46 %
   VSS  Percentage drop  : 1.91 %

Gate simulation, rtl, mutants, drc, goals and record were still running when the session ended, so this run has no verdict. The own checks of the final layout (``make final-checks``) passed: floorplan, clock tree, scan shift on 16 chains, four-state reset of the control outputs, SLVT share and idle power. The four-state check no longer holds the stitched scan outputs, which follow flops without reset in functional mode; that weakness stands in ``signoff/pending``.
