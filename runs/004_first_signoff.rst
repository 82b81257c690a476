First full sign-off
===================

The first whole sign-off run read the layout that ``make signoff`` built from the 75,322-cell netlist of commit 7fad4e5. The layout had closed in the flow's own timing (setup 14.6 ps at SS, hold 7.0 ps at FF, no router violation) and took 43 minutes to judge on four cores.

Timing, clocks and layout
-------------------------

Every timing group passed. Sign-off read 10 ps more setup slack than the flow and the same hold slack to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack at SS, TT, FF (func)
     - 24.9, 168.9, 220.6 ps
   * - Hold slack at SS, TT, FF (func)
     - 18.3, 12.5, 6.9 ps
   * - Clock latency at SS, skew
     - 329 ps, 28.8 ps
   * - Port register skew
     - 17.1 ps
   * - Clock pin slew
     - 26.8 ps
   * - Placed cells, utilization
     - 98,019, 59.9%
   * - Router violations
     - 0

Placement, grid, routing, LVS, macros and the electrical limits passed too.

Failures
--------

The DRC deck found two markers of one rule that stock blocks do not break:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (111.75, 191.03) in ceq_engine, (138.75, 134.32) in ceq_engine

The first lies on a pin of an AOI21x1 cell. Signal wires on M1 (41,884 segments in the DEF) run over cell pins and change the metal width around the cell's V0 cut. Signals are now routed from M2 up, which leaves 65 M1 segments in the DEF, all of them pin access. The deck ran on 88 of the 437 windows, so the count on the whole die is not known. The next run checks the fix.

The other failures do not come from the layout. The netlist simulations failed on the synthesized netlist as well as on the final one, and so did the mutant run's bench on the RTL as the mutation tool reads it, so power and IR drop, which run the workload on the final netlist, could not run. The structure check failed on the 16 ``scan_out`` nets, and the record check on the missing row in ``runs/signoff.csv``.
