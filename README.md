# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Release 1.1

Release 1.1 is the layout built from commit e40f69f (final DEF sha256 ab80b9fb). It keeps the RTL, the outline and every target of release 1.0, and carries 3,823 hold buffers in place of 9,162. A clean clone of that commit ran `make signoff`, which rebuilt every stage to the GDS and the hand-off views, checked each view against the block, ran the project's own checks of the final layout and then the whole sign-off in both modes at SS, TT and FF: **SIGNOFF PASS**, 28 groups passed, and every own check passed (run 012). The sign-off command's release bars then ran on the same layout (run 013): **SIGNOFF PASS** under `--release`, 29 groups passed with the record compared, and no open item named.

All figures below are from run 012 unless the source says otherwise. They equal those of the working-tree sign-off of the same layout at commit 3ad4454, which wrote `runs/signoff.csv` (commit 06e7e72), and run 012 wrote the same record. The record of the release is `runs/012_release_1_1.rst`, with the paths record `runs/012_paths.txt`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +39.7 ps slack (TT +181.1, FF +231.9) | sign-off slack group |
| Hold, both modes | 0 ps or more | +8.2 ps at FF (SS +28.2, TT +16.3) | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,240.2 ps at SS | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps at each corner | 345.2 ps, 24.9 ps at SS (TT 252.1, 16.4; FF 200.4, 16.5); sign-off 348.5 ps, 25.6 ps | own clock check; sign-off clocks group |
| Port registers from the mean arrival | 30 ps | 11.3 ps | sign-off clocks group |
| Cells | about 50,000 (first estimate), 75,018 planned at RTL freeze | 75,018 at synthesis, 85,260 in the final netlist | synthesis; own SLVT check |
| SLVT share of cells | at most 25% | 7.9% | own check |
| Outline | 41,590 um2, 1.2:1, 54% starting utilization | 41,585 um2 (186.46 x 223.02 um), 54.0% at floorplan, 57.1% routed | sign-off goals group; floorplan and clock checks |
| `lane_cycles_per_vector` | at most 16.16 | 16.024 | sign-off bench, `workload` |
| Beats lost under random ready | 0 | 0 | sign-off bench, `workload` and `backpressure` |
| Router and DRC violations | 0 | 0 and 0 (deck on 88 of 437 windows; 264 of 437 over seven draws) | sign-off routing and drc groups |
| Static IR drop | 3% per rail | VDD 2.06%, VSS 1.97% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 54.42 mW, of which SRAMs 24.79 mW | sign-off power group |
| Idle standard-cell power | at most 12% of full load at TT | 1.75% (0.576 of 32.96 mW) | own check, extracted parasitics |
| Coverage, lines and branches | 90% | 99.0%, 97.2% | sign-off coverage group |
| Mutants caught, all and control | 85%, 70% | 100%, 85% | sign-off mutants group |

The RTL is frozen at commit e6bd90d (LANES 3), with a die of 186.46 x 223.02 um and a core of 182.14 x 218.70 um at 54% starting utilization. The block is one flat level, so no timing across a hierarchy is needed.

What changed in this release:

- The SRAM clock pins stay on their port gates while the clock tree is built, so the tree counts each gate's delay. In release 1.0 they were set aside, and each macro was clocked one gate after the registers that feed it. Buffers that lead each port gate during the build and are taken out after it schedule the bin buffers, the matrix store and both scratch ports about 50 ps (SS) and 30 ps (FF) ahead of their registers, and the decision buffers, whose input setup is the least, 6 to 17 ps ahead. The specification derives the schedule (section SRAM clock schedule). The hold buffers on SRAM inputs fell from 4,713 to 732.
- No hold repair is asked for at the clock tree or on global routes. The setup repair on global routes still mends the hold misses to about 0 ps, and the routed repair, which times extracted wires, keeps its 10 ps margin. The functional, scan and logic hold buffers fell from 3,263, 856 and 330 to 2,595, 434 and 62. Setup at SS gained 5.9 ps at sign-off, hold at FF 1.0 ps, the standard-cell area fell from 12,957 to 12,491 um2 and the wire from 635,790 to 622,992 um.
- `make paths` also records each SRAM clock pin's arrival against its launching and capturing flops at SS, TT and FF, hold into and out of each macro at each corner, the gating checks of the SRAM port gates, and, given a sign-off run, hold at FF on the flow's and sign-off's parasitics side by side. It fails where a macro clock pin arrives after its median launching flop.
- `make solver-cells` synthesizes the solver alone and attributes its cells by function (run 011). `make drc-windows` tells where the sign-off DRC draws judged the die. The equivalence target is now `make equivalence`.

To rebuild release 1.0, check out commit 5e9c32b (final DEF 880bb9ba, runs 009 and 010).

Nothing stands in the open list. The known weaknesses, and what was not checked:

- The solver is large. Synthesized alone it takes 35,048 cells against the plan's 9,000, which is why the block's count is half as much again as the first estimate, and the synthesis count of the frozen RTL is the planned size. Its two engines' datapaths and root units take 36% of it, the register-held entries with their write selection and operand multiplexers 27%, and the loader 17% (run 011, `runs/011_solver_cells.rst`). The reviewed plan to move the working set into the scratch has to keep the rows, the triangular factor, the reciprocals and the loaded diagonals in registers (design review, rows 19 to 23). Such a move could therefore recover at most the entries' operand multiplexers and the loader, 10,866 cells (14% of the block).
- The scan chains are balanced over the sixteen fixed scan ports, so a core chain holds 1,043 or 1,044 flops and one pattern shifts in 10.44 us at 100 MHz.
- The three mutants that survive the sign-off mutant run (91, 102 and 108) are proved equivalent on the cones of the lane and the bin fetch by `make proofs`, under assumptions that the specification states and that assertions bound into the engine confirm over the testbench's runs. Those assumptions are argued from the RTL, not proved at the engine level, and the equivalence checker gives no answer for the mutants on the whole block (`make proofs-ports`).
- The DRC deck judges a sample of windows, drawn by signal wire. Seven draws on the release layout judged 264 of the die's 437 windows, with markers only in the rules that stock blocks break too. Of the 173 windows never judged, 96 lie over the SRAMs, 18 in the channels between macros and 59 in the standard-cell area, mostly along the north edge and in the south-east corner where little is placed. They are unchecked.
- The core clock tree is 11.6 ps longer at SS than in release 1.0 (345.2 ps). The trunk from the pin to the root gate takes 96.5 ps against 82.2 ps, because its first buffer is a BUFx3 in place of a BUFx8 and the root gate ended 15 um farther from the pin, while the tree below the root gate is 5.5 ps shorter. Holding the root gate where the tree stage puts it and sizing the trunk's first buffer are left to a later release.
- The SRAMs have typical-only Liberty views, so every SRAM path, the SRAM clock schedule, the power and the drop are estimates. The timing views, their hand-off constraints and what they leave out are described in the integration notes (`doc/integration.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine's SystemVerilog, one module per file |
| `model/` | The bit-exact reference model, an untimed SystemVerilog class |
| `tb/` | The self-checking top-level testbench and the SRAM simulation models |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing, the routed ECO (leaf balance and repair), finishing and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration and the locked limits (open items, when there are any, stand in `signoff/pending`) |
| `doc/` | Specification, interface, solver arithmetic, design review and integration notes |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, runs the project's own checks of the final layout (floorplan, clock tree, scan shift, four-state reset, SLVT share and idle power) and then the whole sign-off, in about 95 minutes on eight threads and four sign-off jobs. The stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF and the hand-off constraints of both modes at each corner into `build/ceq_engine/views/`, and checks each of them against the block. Other targets: `make picture`, `make picture-routed`, `make equivalence`, `make paths` (with `SIGNOFF_RUN=build/signoff/full` for hold on sign-off's parasitics too), `make drc-windows` (with `DRC_FOLDERS` naming the sign-off runs' `drc` folders), `make solver-cells`, `make proofs` (the surviving mutants on their cones, about 4 minutes) and `make proofs-ports`.
