Repair on routed wires
======================

This run added a repair round on extracted wires after detailed routing, with the router run again on the changed nets, and buffered ``scan_en`` for slew. It was judged by the sign-off command's slack and electrical groups.

Setup on the routed layout
--------------------------

The setup miss of ``002_first_route`` was closed by the repair round, which resized and moved cells on the late paths to the decision buffers and routed them again with no violation left:

.. code-block:: text

   detailed route ss: setup WNS -31.7 ps, TNS -38.4 ps, hold WNS 15.6 ps
   repaired on routed wires ss: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 25.0 ps
   repaired on routed wires ff: setup WNS 210.5 ps, TNS 0.0 ps, hold WNS 8.9 ps

Slew on scan_en
---------------

Before the ``scan_en`` fix the sign-off command failed the slew limit at eleven SE pins behind one buffer of the ``scan_en`` tree, in both modes:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst u_result.final_taken$_SDFF_PP0_/SE 0.35 ns (at most 0.32)

The layout's own repair had reported no pin over its limit, because it does not propagate slew from a port under case analysis, while sign-off checks every pin. The case analysis on ``scan_en`` is now lifted for the slew repair after the tree and on the global routes, with 20% of the limit kept in hand, and the constraints are read again afterwards. The same layout then passed both groups:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        42 of 42 items passed, 309 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``002_first_route``
     - This run
   * - Setup WNS at SS, routed
     - -15.0 ps
     - 9.5 ps
   * - Hold WNS at FF, routed
     - 3.6 ps
     - 8.9 ps
   * - Sign-off slew, SE pins over the limit
     - 11
     - 0
   * - Cells after routing
     - not recorded
     - 97,948
   * - Standard-cell area
     - 23,558 um2
     - 23,694 um2

The figures of the slack group rest on the SRAMs' typical-only views and are estimates for the paths that touch them. The clock and constraint checks of the timing group were stopped before they finished and are covered by the next full run.
