Signals from M2 and the second full sign-off
============================================

This run routed the same placed netlist as ``004_first_signoff`` (75,322 cells, commit d9fca84) with signal wires from M2 up, and ran the whole sign-off again on four cores in 48 minutes, with ``--record`` so that ``runs/signoff.csv`` holds its figures.

The DRC deck passed on the 88 windows that it drew, with no marker of V0.M1.AUX.3 left:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2710 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others

Keeping signals off M1 also shortened the routed paths a little. The flow's own timing and sign-off's agree closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``004_first_signoff``
     - This run
   * - Setup slack at SS, flow / sign-off
     - 14.6 / 24.9 ps
     - 27.5 / 41.7 ps
   * - Hold slack at FF, flow / sign-off
     - 7.0 / 6.9 ps
     - 10.0 / 9.5 ps
   * - Hold slack at SS, sign-off
     - 18.3 ps
     - 25.2 ps
   * - Clock latency at SS, skew, port register skew
     - 329, 28.8, 17.1 ps
     - 331, 28.3, 16.0 ps
   * - Clock pin slew
     - 26.8 ps
     - 24.9 ps
   * - M1 wire segments in the DEF
     - 41,884
     - 65
   * - DRC markers beyond the stock rules
     - 2
     - 0
   * - Placed cells, cell area
     - 98,019, 13,597 um2
     - 99,240, 13,624 um2

Every timing, clock, layout, LVS and DRC item passed. The verdict was still ``SIGNOFF FAIL`` on four groups that the layout does not decide. The netlist simulations (``gatesim``) fail on the synthesized netlist as well as on the final one, from the same beat (the first estimate beat of subcarrier 0 in ``workload``), while the equivalence check proves both netlists equal to the RTL. Power and IR drop run the workload on the final netlist and so could not run, and the drop limit of 3% is unchecked. ``structure`` fails on the 16 ``scan_out`` nets.
