Integration notes
=================

The analyzer ASIC carries eight ``ceq_engine`` macros. Each is placed whole, with the bin stream toward the capture fabric, the result stream toward the DMA and the ring pins toward the ring's neighbours. The interface description gives the ports, beat formats, registers and reset outcomes, and the specification gives the behaviour behind them.

Views
-----

``make views`` builds the hand-off views into ``build/ceq_engine/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``ceq_engine.gds``
     - Layout, with empty cells for the SRAMs, which have no layout in the kit
   * - ``ceq_engine.lef``
     - Abstract with the pins, the die outline and the occupied layers blocked
   * - ``ceq_engine_ss.lib``, ``ceq_engine_ff.lib``
     - Timing views at SS (0.63 V, 100 C) and FF, each written with its own corner alone
   * - ``ceq_engine.v``
     - Final netlist, without fillers and taps
   * - ``ceq_engine.spef``
     - Extracted parasitics of the final layout
   * - ``ceq_engine_func.sdc``, ``ceq_engine_shift.sdc``
     - Constraints of the two modes

The timing views are written from the functional constraints without the port drivers, because a driving cell on the clock port would otherwise be counted into every arc. They leave out the path exceptions that name ``-through`` or ``-to`` points, which are the crossings between the two clocks, so a view can be tighter than the block but never looser. Figures that rest on the SRAMs' typical-only Liberty views are estimates. The run records under ``runs/`` say which commit each layout was built from.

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

Signals of the block use M1 to M7. The block's VDD and VSS pins are its M9 straps, so the chip grid connects to the block on M9 and must not route signals over it on M8 or M9. The block's own static drop limit is 3% at its M9 pins, and the README gives the drop of the last sign-off run. The chip's grid down to those pins must be budgeted separately, because the two drops add.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. Drive ``core_clk`` from a buffer no weaker than BUFx4 with the insertion delay that the block's Liberty view gives, and balance it against the fabric's and the DMA's registers at the block edge. Each reset may be asserted at any time, asynchronously, and must be held for at least 32 cycles of ``core_clk`` and 8 of ``ring_clk`` with both clocks running. Either reset may be applied alone.

The core clock tree stops while no group is loaded. An engine's idle power is therefore mostly leakage, the ring domain and the free-running wake and handshake logic.

Test
----

``scan_en`` at 1 selects shift. Both clocks then run at 100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``. Every scan flop inverts (ASAP7's scan flop has only an inverted output), so a chain of n flops inverts n times. The placement log lists each chain's length and last flop. Capture uses the functional paths at the test clock.
