Integration notes
=================

The analyzer ASIC carries eight ``ceq_engine`` macros. Each is placed whole, with the bin stream toward the capture fabric, the result stream toward the DMA and the ring pins toward the ring's neighbours. The interface description gives the ports, beat formats, registers and reset outcomes, and the specification gives the behaviour behind them.

Views
-----

``make final`` builds the GDS, the final netlist, the DEF and the SPEF into ``build/ceq_engine/final/``, and the constraints of each mode are in ``constraints/``. The LEF abstract and the Liberty views at the slow and fast corners are not built yet. The SRAM macros have no layout in the kit, so the GDS holds empty cells for them, and figures that rest on their typical-only Liberty views are estimates. The run records under ``runs/`` say which commit each layout was built from.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Pins
     - Edge
     - Notes
   * - ``s_bin_*``
     - west
     - Each antenna's 32 bits lie level with its bin buffer. Place the capture fabric's last register stage within the 355 ps input budget
   * - ``m_res_*``
     - east
     - Output and ready budgets of 445 ps each
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north
     - 1.8 ns each way on the 4 ns ring clock. Chain the engines' ring pins north to north
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - The core clock tree starts here

Signals of the block use M1 to M7. The block's VDD and VSS pins are its M9 straps, so the chip grid connects to the block on M9 and must not route signals over it on M8 or M9. The block's own static drop limit is 3% at its M9 pins, which the sign-off runs so far have not been able to measure (see the README). The chip's grid down to those pins must be budgeted separately, because the two drops add.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. Drive ``core_clk`` from a buffer no weaker than BUFx4 with the insertion delay that the block's Liberty view gives, and balance it against the fabric's and the DMA's registers at the block edge. Each reset may be asserted at any time, asynchronously, and must be held for at least 32 cycles of ``core_clk`` and 8 of ``ring_clk`` with both clocks running. Either reset may be applied alone.

The core clock tree stops while no group is loaded. An engine's idle power is therefore mostly leakage, the ring domain and the free-running wake and handshake logic.

Test
----

``scan_en`` at 1 selects shift. Both clocks then run at 100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``. Every scan flop inverts (ASAP7's scan flop has only an inverted output), so a chain of n flops inverts n times. The placement log lists each chain's length and last flop. Capture uses the functional paths at the test clock.
