The solver's cells by function
==============================

The solver (``ceq_solver`` with its two engines, their datapaths and root units, and the loader) was synthesized alone at commit be8ca0c, whose RTL is the frozen RTL of e6bd90d, and its cells were assigned to functions. It was synthesized twice: flat, as the block is, and with the datapath, root and loader modules kept apart so that their cells can be counted by module. Both runs use the block's synthesis settings: the slow-corner LVT and SLVT libraries with the RVT port drivers and clock gate, the same barred cells, every register kept in its own polarity, clock gates inferred on ``ICGx1_ASAP7_75t_R``, and the block's functional constraints with the core clock of 889 ps moved onto the solver's ``clk``. The lines of those constraints that name ports the solver lacks (port budgets, scan, the ring clock, the reset bounds) were skipped with a warning each, so the solver's own ports carry no input or output delay. The solver's ``rst_n`` is named as the reset input in place of the block's two resets.

``make solver-cells`` runs these commands, here with ``THREADS=4``, the synthesis script through the make include as every synthesis step is. The function and rule of every cell stand in ``build/solver_cells/cells.tsv``.

::

   tools/synth_unit.tcl ceq_solver build/solver_cells/files.f constraints/ceq_engine_func.sdc clk rst_n \
     build/solver_cells/flat 4 none
   tools/synth_unit.tcl ceq_solver build/solver_cells/files.f constraints/ceq_engine_func.sdc clk rst_n \
     build/solver_cells/kept 4 ceq_solver_datapath,ceq_solver_root,ceq_solver_loader
   python3 flow/attribute_cells.py build/solver_cells/kept/ceq_solver_flat.v --complete --cells build/solver_cells/cells.tsv \
     --liberty (the twelve SS libraries above)

Totals
------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cell area (um2)
     - Registers
     - Against flat
   * - Flat
     - 35,048
     - 4,166.9
     - 4,889
     -
   * - Datapaths, root units and loader kept apart (the table below)
     - 35,797
     - 4,222.7
     - 4,889
     - +749 cells (+2.1%), +55.8 um2 (+1.3%)
   * - Engines kept apart as well
     - 37,178
     - 4,317.4
     - 4,889
     - +2,130 cells (+6.1%)

Synthesis estimated the core clock met in all three runs, by 3 to 5 ps after its layout estimate. The kept modules' own counts from synthesis equal the attribution's module rule exactly (4,463, 5,594, 1,397, 1,400 and 6,170 cells). Keeping the engines apart as well costs 6.1%, most of it in the entries' write selection (+666 cells), so that run serves only as a check of the shares below.

The table
---------

Cells of the run with the datapaths, root units and loader kept apart. Areas are cell areas in um2 at SS, flops are the register cells (clock gates not counted), and shares are of the solver's 35,797 cells.

.. list-table::
   :header-rows: 1
   :widths: 34 9 8 10 8 10

   * - Function
     - Cells
     - Share
     - Area
     - Flops
     - Flop area
   * - Estimate engine datapath
     - 4,545
     - 12.7%
     - 520.8
     - 340
     - 99.8
   * - Equalizer engine datapath
     - 5,671
     - 15.8%
     - 643.6
     - 464
     - 135.9
   * - Estimate engine root unit
     - 1,399
     - 3.9%
     - 146.3
     - 135
     - 39.4
   * - Equalizer engine root unit
     - 1,401
     - 3.9%
     - 146.1
     - 135
     - 39.4
   * - Entry registers (26 complex entries of 36 bits in each engine)
     - 1,872
     - 5.2%
     - 545.9
     - 1,872
     - 545.9
   * - Entry write selection
     - 3,043
     - 8.5%
     - 314.2
     - 0
     - 0
   * - Entry operand multiplexers
     - 4,659
     - 13.0%
     - 391.7
     - 0
     - 0
   * - Other working registers (reciprocals, loaded diagonals, Gram diagonal, column maxima)
     - 1,785
     - 5.0%
     - 267.3
     - 523
     - 152.5
   * - Loader
     - 6,207
     - 17.3%
     - 635.6
     - 537
     - 156.7
   * - Rounding and output
     - 3,771
     - 10.5%
     - 465.9
     - 712
     - 207.6
   * - Control and sequencing
     - 1,444
     - 4.0%
     - 145.2
     - 171
     - 49.9
   * - Unassigned
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 35,797
     - 100%
     - 4,222.7
     - 4,889
     - 1,427.2

Grouped, the two engines' datapaths and root units take 13,016 cells (36.4%, 1,456.8 um2), the entries with their write selection and operand multiplexers 9,574 (26.7%, 1,251.8 um2), and the loader 6,207 (17.3%). With the engines kept apart as well, the same rules give 4,876 cells of operand multiplexers, 3,709 of write selection and 6,281 of loader, and no function moves by more than 1.5 points of share.

Method
------

``flow/attribute_cells.py`` reads the flat netlist that synthesis writes with the kept modules' paths in its names, and the Liberty files for areas, pin directions and which cells hold state. It applies these rules in order, and the cells that each rule placed are printed with the table.

1. Every cell of a kept module goes to that module's function: ``u_engine_*.u_datapath`` to the datapaths, ``u_engine_*.u_root`` to the root units, ``u_loader`` to the loader (19,024 cells).
2. Every other register goes by its name, which synthesis keeps: ``entry`` to the entry registers; ``reciprocal``, ``reciprocal_exponent``, ``diagonal_original``, ``gram_diagonal``, ``gram_shift``, ``column_max`` and the column tracking's held value to the other working registers; the rest of each engine (phase, step and index counters, the 26 pending bits, flags) to control; the estimate and coefficient rounding, the scratch and matrix-store write registers, ``b_scale``, ``b_exponent`` and the result stage ``out_*`` to rounding and output; the job registers ``a_*`` and ``b_*`` and the port lock to control (3,278 cells).
3. A clock gate goes with the registers behind it, the entries' gates to the write selection. Two gates that serve registers of two functions go to the function of most of them (529 cells).
4. Logic that lies on a path from an entry register to an input of a datapath or root unit is an operand multiplexer (4,194 cells), and so is logic whose every load is such a multiplexer, the decoding of its selects (465 cells).
5. Other logic that feeds only datapath or root inputs goes to the other working registers when they feed it (the reciprocal, shift and column-shift selection) and to control otherwise (206 cells).
6. Other logic that feeds registers, gates or ports of one function alone goes to that function, the entries' inputs to the write selection (6,516 cells).
7. Other logic that is fed by registers or ports of one function alone goes to that function, for example the Gram diagonal's normalizing shifter, which feeds both the entries and the loaded diagonals (1,513 cells).
8. The rest, logic between several functions, goes to control when control feeds it or is fed by it (72 cells). Nothing remained unassigned.

With ``--complete`` the script exits 1 when any cell stays unassigned, and it exits 2 on a netlist that it cannot read or whose names lack the kept modules or the entries. It was seen to fail on three bad inputs made in ``build/solver_cells/bad``: the flat netlist (exit 2, no cell of the datapaths, root units or loader), the kept netlist cut at 2 MB (exit 2, a statement without its semicolon at line 82,316), and the kept netlist with ``lock_valid`` renamed to a register that no rule names (exit 1, one cell unassigned).

Against the block and the specification
---------------------------------------

The flat solver's 35,048 cells are 46.7% of the block's 75,018 at synthesis, and 3% above the about 34,000 that the specification gave for the solver. They are 26,048 cells above the 9,000 of the first estimate. The block's own netlist holds the same 4,889 solver registers by name, but its logic cells carry no unit names, so the solver's share of the block can only be estimated from the unit, whose ports are not timed as they are in the block.

What a redesign of the storage could recover
--------------------------------------------

The review of the plan to move the working set into the scratch (design review, rows 19 to 23) keeps every row of a solve, the triangular factor, the reciprocals, the loaded diagonals and the exact Gram sums in registers, so the entry registers, their write selection and the other working registers stay. The datapaths and root units are what the interval of 160 cycles needs. What such a redesign could recover is therefore at most the entries' operand multiplexers and the loader: 10,866 cells (30.4% of the solver, 14.5% of the block's 75,018), 1,027.3 um2 (24.3% of the solver's cell area) and the loader's 537 flops. That is an upper bound from this table and not a forecast, because a solver that reads its entries from the scratch still needs to normalize its sums, to address the scratch and to arbitrate its write port (row 21), and none of that is counted here.

Not checked
-----------

The unit was not laid out, and its ports carry no budget, so logic near the ports may be sized differently from the block. The assignment of logic follows the rules above and not the source text, so a cell that synthesis shares between two functions counts once, where its rule puts it. The kept modules change the count by 2.1% against the flat solver, and the shares were read from the runs with kept modules, since the flat netlist's logic cells carry no module names. No redesign was tried.
