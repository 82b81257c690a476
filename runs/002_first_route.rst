First routed layout
===================

The first run through the clock tree, routing and finishing stages took the 75,500-cell netlist from placement to GDS in under two minutes of layout time. It showed two faults, one in the floorplan and one in the clock tree, and ended with a setup miss on the routed wires.

Stacked SRAMs
-------------

Detailed routing left three spacing violations on M4 that no further iteration removed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_017988_ inst:u_bin_buf\[1\].u_macro
       bbox = (18.8560, 86.1600) - (18.8800, 86.2080) on Layer M4

All three lay at y = 86.16 um, the edge where the lower and upper SRAM of each column abutted. The pins nearest that edge could only be reached through the other macro's obstruction. The floorplan now leaves two halos (4 um) between stacked SRAMs, and the same run then routed with no violation.

SRAM clock gates
----------------

The SRAM clock pins are taken off their gates while the tree is built and put back afterwards, so that the SRAMs hang on the register tree. The wrapper's gate is a single-drive RVT cell, which the repair steps may not resize, and it took 174 ps at SS to drive the SRAM pin from where the placer had left it. The SRAMs were then clocked about 130 ps after the registers that feed them, which cost hold buffers on every SRAM input and setup on the SRAM data paths. Each SRAM gate is now sized to a four-drive LVT cell and moved beside its clock pin, which brought its delay to about 50 ps at SS.

Routed timing
-------------

After detailed routing the worst setup path ran from the sequencer into a decision buffer's write data, through five hold buffers that the SRAM's 50 ps hold time had put on the net:

.. code-block:: text

   detailed route ss: setup WNS -15.0 ps, TNS -47.8 ps, hold WNS 6.3 ps
   detailed route ff: setup WNS 231.2 ps, TNS 0.0 ps, hold WNS 3.6 ps

The fix is in the next run (``003_routed_repair``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 3
     - 0
   * - SRAM gate delay at SS
     - 174 ps
     - about 50 ps
   * - Hold buffers from the tree step
     - 13,062
     - 10,751

The hold buffer count was taken on the earlier 82,900-cell placement; every other figure is from the 75,500-cell netlist. Sign-off was not run on this layout.
