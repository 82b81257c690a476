Integration notes
=================

The analyzer ASIC carries eight ``ceq_engine`` macros. Each is placed whole, with the bin stream toward the capture fabric, the result stream toward the DMA and the ring pins toward the ring's neighbours. The interface description gives the ports, beat formats, registers and reset outcomes, and the specification gives the behaviour behind them. Release 1.6 is the current release, a base built from RTL with register map version 3 in its sources, closed with ``core_clk`` at 800 ps and sold in two speed grades on the one layout (section Speed grades). It mends three faults of release 1.5 (section Taking release 1.6) and keeps release 1.5's function, ports, pins, outline and abstract. Unless a figure names another run, it comes from release 1.6's final DEF 9e51deeb, in run 035 (sign-off's record) or in the project's own checks of that layout (see the run records).

Taking release 1.6
------------------

Release 1.6 is a new layout, so take every view from it: the GDS, the netlist, the SPEF, the SS and FF timing views, the spare list and the hand-off constraints of both grades. Its LEF abstract equals release 1.5's by digest, so a chip floorplan and routing made with the earlier abstract stand. Register map version 3 is unchanged, and software written for release 1.5 runs unchanged.

Three behaviours at the ports differ from release 1.5:

- A group that is taken while the previous group's final status beat waits at a stalled result port is processed and reported once the DMA takes that beat. Release 1.5 dropped it without a status.
- A reset asserted less than one clock period before an edge can still complete one last handshake on a port of its domain at that edge, and the engine takes the transfer into the group or frame that the reset drops. No handshake completes at a later edge (interface, section Resets).
- A status that the ring domain is taking when ``ring_rst_n`` asserts is delivered again after the ring reset ends.

The scan chains are stitched again from release 1.6's placement (section Test), so generate test patterns from release 1.6's netlist.

Speed grades
------------

Release 1.6 is one layout signed off in two speed grades, which differ in the period of ``core_clk`` alone. The ring clock of 250 MHz, scan shift at 100 MHz, the pins, the outline and the power grid are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 20 22 28 30

   * - Grade
     - ``core_clk``
     - Sign-off configuration
     - Hand-off constraints
   * - ``ceq_engine``
     - 889 ps (1,125 MHz)
     - ``signoff/ceq_engine.toml``
     - ``ceq_engine_<mode>_<corner>.sdc``
   * - ``ceq_engine_1250``
     - 800 ps (1,250 MHz)
     - ``signoff/ceq_engine_1250.toml``
     - ``ceq_engine_1250_<mode>_<corner>.sdc``

The layout is closed at 800 ps, and the 889 ps grade is signed off on the same database with its own constraints. The GDS, the LEF abstract, the SS and FF timing views, the netlist, the SPEF and the spare list are therefore the same files for both grades. To take a grade, use these files with that grade's hand-off constraints. Your floorplan, routing and power grid do not change between grades.

These constraints change with the grade, because they follow the core period:

- The period of ``core_clk``.
- The reset bounds. Each reset is bounded to one core cycle from its pin, and ``core_rst_n`` to ``s_bin_tready`` and ``m_res_tvalid`` within the same cycle less their output delay.
- The bounds of the crossings between ``core_clk`` and ``ring_clk``, one core cycle each way.
- In mode ``func``, the budgets of ``scan_en`` and of the ``core_clk`` chains' ``scan_in`` and ``scan_out`` pins, which are 30% of the core period.

The budgets of the bin stream, the result stream and the ring keep their absolute values in both grades (section Clocks and resets), because they stand for the capture fabric's and the DMA's wiring rather than for a share of the cycle. At 800 ps your side of these interfaces must therefore meet the same delays as at 889 ps. The ``shift`` constraints of the two grades differ in their title alone.

The timing views serve both grades, because the period enters them only through the bounds above, which the views leave out (section What the views leave out). Views written from one layout (final DEF 8e5d2c77) at 889 ps and at 800 ps were equal at SS, and at FF they differed only in the block's minimum period on ``core_clk``, by 0.0001 ps. The views are written once, at the layout's period of 800 ps, which the title of their constraints (``views.sdc``) gives. Time them with your grade's period, uncertainty and derates. Every view check runs under the functional constraints of each grade.

Release 1.6's figures on final DEF 9e51deeb are these (runs 036 and 037, the release bars, and the project's own checks of the same layout; ``runs/035_release_1_6.rst`` gives the rest):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ceq_engine``, 889 ps
     - ``ceq_engine_1250``, 800 ps
   * - Setup at SS, hold at FF
     - +133.92 ps, +10.78 ps
     - +44.92 ps, +10.78 ps
   * - Core clock insertion and skew at SS (own check)
     - 349.7 ps, 26.2 ps
     - the same
   * - Workload power at TT
     - 55.47 mW
     - 59.30 mW
   * - Idle standard-cell power against full load, TT
     - 2.26%
     - 2.13%
   * - Static drop, VDD and VSS
     - 1.71%, 1.66%
     - 1.74%, 1.69%

The paths from ``m_res_tready``, whose 445 ps budget leaves 355 ps of the cycle, are within 1.2 ps of the worst setup paths at 800 ps (+43.5 ps against the solver's +42.4 ps in the flow's timing, ``make paths``), so hold your side of that budget in either grade.

A whole sign-off run of one grade took at most 20.7 GB of memory, summed over its processes and sampled every 10 s, in run 036, where the two grades ran side by side at five jobs each and the machine used at most 37.2 GB in all, 5.3 GB of it another sign-off run's gate-level simulation. Run at most two sign-offs at a time on a machine of 48 GB.

On a build of the layout the figures are found in these files:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Figures
     - Grade
     - File
   * - Clock insertion and skew at SS, TT and FF
     - both, equal
     - ``build/checks/clocks/check_<corner>.log``, from ``make final-checks``
   * - Idle and full-load standard-cell power at TT
     - each
     - ``power.log`` in ``build/ceq_engine/power_889/`` and ``build/ceq_engine/power_800/``, from ``make power-889`` and ``make power-800``
   * - Setup, hold, clock spread, clock-path slew, static drop and workload power
     - each
     - ``build/signoff/full/`` and ``build/signoff/full_1250/``, from ``make signoff``
   * - Port slack of each constraints file
     - each
     - ``build/ceq_engine/views/checks/sdc_<grade>_<mode>_<corner>.log``, from ``make views``

The clock tree's figures do not depend on the period. The clock check on final DEF 8e5d2c77 gave equal arrivals, skew and insertion at 889 ps and at 800 ps at SS, TT and FF, so it runs once for both grades.

Views
-----

``make views`` builds the hand-off views into ``build/ceq_engine/views/`` and checks each of them against the block before it finishes. The constraints of the grade ``ceq_engine_1250`` stand beside the block's:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``ceq_engine.gds``
     - Layout, with empty cells for the SRAMs, which have no layout in the kit
   * - ``ceq_engine.lef``
     - Abstract with the pins, the die outline and every occupied layer but M9 blocked
   * - ``ceq_engine_ss.lib``, ``ceq_engine_ff.lib``
     - Timing views at SS (0.63 V, 100 C) and FF, each written with its own corner alone
   * - ``ceq_engine.v``
     - Final netlist, without fillers and taps, with the spare cells
   * - ``ceq_engine.spef``
     - Extracted parasitics of the final layout
   * - ``ceq_engine_func_ss.sdc`` to ``ceq_engine_shift_ff.sdc``
     - Constraints of the modes ``func`` and ``shift`` at SS, TT and FF, with the port budgets as fixed numbers, for the grade ``ceq_engine``
   * - ``ceq_engine_1250_func_ss.sdc`` to ``ceq_engine_1250_shift_ff.sdc``
     - The same for the grade ``ceq_engine_1250``
   * - ``ceq_engine_spares.csv``
     - The spare cells, one row a cell (section Spare cells)

Release 1.6 is built from RTL, and these are its views. Its LEF abstract equals that of releases 1.1 to 1.5 by digest, so a chip floorplan and routing made with an earlier abstract stand. Take release 1.6's netlist, Liberty views, SPEF, GDS, spare list and hand-off constraints in place of release 1.5's. Earlier releases are rebuilt from their own commits (README, table Releases), their views with ``make views`` there.

The checks that ``make views`` runs are these:

- Each hand-off SDC is read in a fresh timer session on the view netlist and SPEF. It must give no warning, hold the same constraints as the project's own SDC after that is resolved at the grade's core period, and give the same worst setup and hold slack and the same slack at every port within 1 ps. In mode ``func`` its core period must equal the one that the grade's sign-off configuration gives.
- Each timing view is read in place of the block in a wrapper and timed against the flat block at its corner under each grade's functional constraints, with ideal and with driven ports. A port's setup, hold or clock to output may differ by at most 5 ps, and a clock pin's load by at most 0.01 fF.
- The abstract is compared with the final DEF: outline, every pin's name, direction, use, layer and shape, the supply straps on M9, and no obstruction over them.

Each check is shown failing on a damaged copy of its view in the same run, and the constraints check on the 889 ps grade's file taken for the 800 ps grade's.

Release 1.6's views pass every one of these checks, at SS and FF with ideal and driven ports, for both grades.

The timing views are written from the functional constraints without the port drivers, because a driving cell on the clock port would otherwise be counted into every arc. Their delay arcs (clock to output, and each reset to its handshake output) carry no derate, while their setup, hold and recovery values already hold the block's own derates. Time them with the same 5% cell and net derate as your own cells and with no check derate. Your clock uncertainty and port drivers apply on top.

The port budgets of the constraints count from the mean clock arrival at the block's registers. In the hand-off constraints they are fixed numbers for this layout at one corner, so use the file of the corner that you time, and write them again with ``make views`` after any change to the layout.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The crossings between ``core_clk`` and ``ring_clk``. Inside the block each is bounded to one core cycle (889 or 800 ps by grade) by ``set_max_delay -ignore_clock_latency``, and its hold check is dropped. No crossing reaches a port, so the views hold none of them. Treat the two clocks as asynchronous at the chip. When you time the block flat from its netlist and parasitics, use the hand-off constraints, which keep these bounds, and do not replace them with clock groups.
- The reset bounds. The block bounds each reset to one core cycle from its pin with ``-ignore_clock_latency`` and drops its hold check. The views give ``core_rst_n`` and ``ring_rst_n`` a recovery arc that holds the block's own path from the pin to its reset synchronizer, with the clock latency added back. Bound each reset from its source with ``set_max_delay`` of your grade's core period (889 or 800 ps), ``-ignore_clock_latency`` and ``set_false_path -hold``, so that your wire and the block's path count together. No removal arc is given, because the release is synchronized inside the block.
- The bounds that name ``-to`` points, which the view writer leaves out. Besides the crossings, these are the bounds from each reset straight to the handshake outputs that it forces low. The views hold ``core_rst_n`` to ``s_bin_tready`` and ``m_res_tvalid``, and ``ring_rst_n`` to ``ring_out_valid``, as combinational arcs with no bound. Bound each path from the reset source through these arcs to the receiving register within one cycle of its clock (the grade's core period for ``core_rst_n``, 4,000 ps for ``ring_rst_n``), with ``-ignore_clock_latency``. The constraints name no ``-through`` point.
- Scan shift. The views are written in mode ``func`` with ``scan_en`` held at 0, so they have no arc from ``scan_en`` and none to the gated ``scan_out`` pins. Hold ``scan_en`` at 0 in functional timing, and time shift flat with the ``shift`` hand-off constraints.

Outline and pins
----------------

The block is a rectangle of 186.462 x 223.020 um with its origin at the lower left corner. Its core is 182.14 x 218.70 um, inset by 2.16 um. Signals use M1 to M7 inside the block, and M8 and M9 carry power alone.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 54

   * - Pins
     - Edge
     - Layer
     - Notes
   * - ``s_bin_*``
     - west
     - M6
     - Each antenna's 32 bits lie level with its bin buffer
   * - ``m_res_*``
     - east
     - M6
     - The 256 data bits, ``tuser``, ``tvalid``, ``tlast`` and ``tready``
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north
     - M5
     - Chain the engines' ring pins north to north
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - M5
     - ``core_clk`` lies at the middle of the edge, where the core clock tree starts
   * - ``VDD``, ``VSS``
     - top
     - M9
     - Nine straps each, 1.6 um wide, vertical, alternating at 21.6 um

Power
-----

The block's VDD and VSS pins are its M9 straps. They run the height of the core at a pitch of 21.6 um, starting 5.4 um from the core's west edge. The block uses M9 for nothing else, and the abstract leaves M9 unblocked, so join the chip's grid to the block by running your M9 straps along the block's straps, overlapping them over their length. Do not route signals over the block on M8, where the block has its own straps under the abstract's obstruction.

The block's own static drop, fed over the full length of every M9 strap, is 1.71% on VDD and 1.66% on VSS of the 3% limit at 889 ps, and 1.74% and 1.69% at 800 ps. Your grid's drop down to the M9 straps adds to it, so budget the two together.

Power on the sustained workload at TT is 55.47 mW an engine at 889 ps and 59.30 mW at 800 ps, of which the eight SRAMs take 24.77 mW and the clock tree 10.37 mW (11.51 mW at 800 ps). With no group loaded the core clock tree below the root gate stops, and an engine's standard cells draw 0.771 mW at 889 ps, 2.26% of their 34.06 mW at load, and 0.806 mW at 800 ps, 2.13% of their 37.80 mW. That is mostly leakage, the ring domain and the free-running part of the core clock tree, which feeds the wake, handshake and crossing logic. The spare flops stop with their units, so at idle the spares add their leakage.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. Drive each from a buffer no weaker than BUFx4, and balance it against the fabric's and the DMA's registers at the block edge with the insertion delay that the block's timing view gives.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Period
     - Insertion SS
     - Insertion FF
     - Skew SS
     - Skew FF
   * - ``core_clk``
     - 889 or 800 ps
     - 349.7 ps
     - 207.6 ps
     - 26.2 ps
     - 24.9 ps
   * - ``ring_clk``
     - 4,000 ps
     - 192.2 ps
     - 114.7 ps
     - 4.3 ps
     - 5.4 ps

Insertion is the mean arrival at the registers without derates, and skew the spread of those arrivals, from the project's clock check of release 1.6's final layout (``make final-checks``), the spare flops among the sinks. The tree does not depend on the grade. Release 1.5 gave ``core_clk`` 378.2 ps and 224.0 ps, with 26.3 ps and 20.7 ps of skew, and ``ring_clk`` 188.6 ps and 108.0 ps, with 10.5 ps and 8.8 ps, at SS and FF, so rebalance a top built for release 1.5 with release 1.6's timing views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget inside the block
   * - ``s_bin_tdata``, ``s_bin_tvalid``, ``s_bin_tlast``
     - ``core_clk``
     - Input delay 355 ps, the rest of the cycle is the block's
   * - ``s_bin_tready``
     - ``core_clk``
     - Output delay 400 ps
   * - ``m_res_tready``
     - ``core_clk``
     - Input delay 445 ps
   * - ``m_res_*`` outputs
     - ``core_clk``
     - Output delay 445 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1,800 ps each way
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - their chain's clock
     - 30% of the period each way

Each reset may be asserted at any time, asynchronously, and must be held for at least 32 cycles of ``core_clk`` and 8 of ``ring_clk`` with both clocks running. Either reset may be applied alone. The interface description gives what each reset does.

Ring
----

The eight engines and the ring master form one loop on ``ring_clk``. Connect each engine's ``ring_out_*`` to the next engine's ``ring_in_*``, and the last engine's back to the master. A node passes each frame on one ``ring_clk`` cycle later, so a frame goes round the loop in eight cycles plus the master's own. The block's constraints leave 1,800 ps of the 4 ns cycle outside the block on each ring input and output. The ring registers sit beside the north pins, so the wire between two neighbouring engines has most of the cycle. Time the ring flat across the engines, with one ``ring_clk`` tree for all of them.

Test
----

``scan_en`` at 1 selects shift, and both clocks then run at 100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - ``core_clk``
     - 1,052 or 1,053 flops, 15,785 in all
   * - 15
     - ``ring_clk``
     - 301 flops

One pattern therefore shifts in 1,053 cycles, 10.53 us at 100 MHz. The spare flops are in the chains like any other flop. Every scan flop inverts, since ASAP7's scan flop has only an inverted output, so a chain of n flops inverts n times. Each ``scan_out`` leaves its chain through an AND gate with ``scan_en`` and stays low in functional operation. The clock tree stage's log (``build/ceq_engine/cts/cts.log``) lists each chain's length and last flop. Release 1.6's chains are stitched again from its own placement, so their order and their last flops differ from release 1.5's (16,081 flops, also 1,053 cycles a pattern), and test patterns must be generated from release 1.6's netlist. The scan check of the final layout (``make final-checks``) confirms each chain's length and order.

Both modes hold ``scan_en`` constant, so its own edge is not timed by the block's constraints. Change it with both test clocks stopped, or leave at least one test clock cycle between its edge and the next clock edge. Capture uses the functional paths at the test clock.

Spare cells
-----------

Release 1.6 holds 45 clusters of spare cells, 1,212 cells in all, spread over the units so that a later change can be made on the metal and via layers alone. A standard cluster holds an input tie, one clock gate, two scan flops and 22 gates. The two ring clusters and the two control clusters (beside the sequencer and the configuration crossing) hold eight flops each, and the control clusters nine more gates. The specification lists the cells of a cluster and the clusters of each unit (section Release 1.3).

``make views`` writes the list of spare cells to ``build/ceq_engine/views/ceq_engine_spares.csv`` from the final layout, one row a cell. It stops if the layout holds no spare cell, if a spare cell has no cluster gate, or if a cluster gate has no clock or no enable.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``name``
     - Instance name, ``spare_<unit>_<index>_<function>`` (``spare_solver_3_nand2_1``, ``spare_ring_0_flop5``, ``spare_ctrl_1_gate``). The input tie is ``spare_<unit>_<index>_tie``, and the net that it drives ``spare_<unit>_<index>_inputs``
   * - ``master``
     - The cell in the final layout. The tree builder may size a spare clock gate or flop like any other, so some gates and flops are no longer the cluster's ICGx1 or SDFHx1
   * - ``x_um``, ``y_um``
     - Placement origin of the cell in um, from the block's lower left corner
   * - ``orientation``
     - Placement orientation (R0, MX, MY or R180)
   * - ``clock``
     - ``core_clk`` or ``ring_clk``, the clock behind the cluster's gate
   * - ``unit``
     - The unit whose cells surround the cluster (``lane0`` to ``lane2``, ``accum``, ``coef``, ``solver``, ``ingest``, ``fetch``, ``result``, ``store``, ``arbiter``, ``ctrl``, ``cdc``, ``ring``)
   * - ``cluster``
     - ``<unit>_<index>``, the cluster whose gate clocks the cell's flops
   * - ``enable_net``
     - The net on the cluster gate's enable pin, which is the enable of the unit's clock gate or a buffered copy of it

Using a cluster
~~~~~~~~~~~~~~~

Take the cells for a change from a cluster of the unit where the change lands, on the same clock as the new logic. The cluster's gate hangs in the tree where the unit's register-bank gates hang, so its flops arrive with the unit's other flops, and a change made from them leaves the tree above the gate as it is.

- A new register is made from the cluster's flops. Cut the gate's enable off ``enable_net`` and connect it to the register's new enable, then cut each flop's functional input off the input tie and connect it to the new data. A gate's flops share its enable, so a register wider than one cluster takes the flops of several clusters, with every gate on the same new enable.
- The flops have only an inverted output (QN), like every scan flop in the block. Take the inversion into the new logic or through a spare inverter.
- Use a spare gate by cutting its inputs off the cluster's input tie net (``spare_<unit>_<index>_inputs``), connecting them to the new nets and connecting its output, which nothing reads yet, to its loads. The tie-high and tie-low cells give constants.
- Every gate that you re-use keeps an OR with the domain's synchronized reset on its enable, so that the cluster's unused flops still clear in reset and an equivalence check can decide them. A register that clears in reset also takes an AND with the reset on its input. A register that holds through reset (such as the configuration snapshot) takes a hold term on its input instead: its own output where its enable is low.
- A register built from spares takes the stall term of the register it serves. The clusters of the sequencer and the units hang behind gates that close on the stall, and those of ``result``, ``arbiter`` and ``cdc`` on the root gate, which does not, so a register split over both kinds needs the unit gate's enable in the root-gate cluster's enable.
- Repair hold on the changed paths with spare buffers (BUFx2 and BUFx4) alone, because a new buffer would change the base layers.
- Leave the flops in their chains and their gate's test enable on ``scan_en``, so that a register built from spares keeps full scan and the chain lengths stay as above.

What the spares cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares serve a change of about one 13-bit register with its comparison and multiplexer terms in any one place, on either clock. A change as wide as release 1.2's (40 flops, 3 clock gates and about 300 gates) needs a base-layer ECO and a new layout. The clusters hold only the cells listed, so a change that needs a cell of another kind, or more cells of one kind than the clusters nearby hold, cannot be made on metal alone. A cluster's flops keep its clock (``ring_clk`` in the two ``ring`` clusters, ``core_clk`` in all others), so a new register on ``ring_clk`` can take only the 16 flops of the ring clusters. Release 1.4 used 110 of the 1,212 spare cells, mostly in the control clusters (section Release 1.4), and the spare list of release 1.4's views marks them.

Estimates and what was not checked
----------------------------------

The SRAMs have typical Liberty views only. Every path into or out of an SRAM is timed on that view with a 10% derate, and the power and drop figures take each SRAM as 2.5 mW while active. These figures are estimates.

These were not checked:

- The sign-off DRC deck runs on a sample of 10 um windows. The run records list how many of the die's 437 windows the final layout's samples covered, and the rest are unchecked.
- The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. LVS traces the GDS's metal and vias to every pin, and extracts no device.
- The views were checked against the block alone. Timing in a chip with several engines and the chip's own clock tree was not run.
- Static drop was computed with the M9 straps fed along their full length. The chip's bump or strap pattern above them was not modelled.
