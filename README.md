# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Release 1.0

Release 1.0 is the layout built from commit 5e9c32b. A clean clone of that commit ran `make signoff`, which rebuilt every stage to the GDS and the hand-off views, checked each view against the block, ran the project's own checks of the final layout and then the whole sign-off in both modes (`func`, `shift`) at SS, TT and FF: **SIGNOFF PASS**, 28 groups passed, and every own check passed (run 009, `runs/009_release_1_0.rst`). The sign-off command's release bars were then run on the same layout with run 009's record committed (run 010, in the same record): **SIGNOFF PASS** under `--release`, 29 groups passed with the record compared, and no open item named.

All figures below are from run 009 (commit 5e9c32b, final DEF sha256 880bb9ba) unless the source says otherwise, and `runs/signoff.csv` holds that run's recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +33.8 ps slack (TT +180.7, FF +226.5) | sign-off slack group |
| Hold, both modes | 0 ps or more | +7.2 ps at FF (SS +23.3, TT +15.2) | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,249.9 ps at SS | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps at each corner | 333.6 ps, 26.8 ps at SS (TT 250.0, 19.7; FF 203.1, 18.0); sign-off 336.0 ps, 25.3 ps | own clock check; sign-off clocks group |
| Port registers from the mean arrival | 30 ps | 9.0 ps | sign-off clocks group |
| Cells | about 50,000 (first estimate), 75,018 planned at RTL freeze | 75,018 at synthesis, 90,428 in the final netlist | synthesis; own SLVT check |
| SLVT share of cells | at most 25% | 8.0% | own check |
| Outline | 41,590 um2, 1.2:1, 54% starting utilization | 41,585 um2 (186.46 x 223.02 um), 54.0% at floorplan, 58.3% routed | sign-off goals group; floorplan and clock checks |
| `lane_cycles_per_vector` | at most 16.16 | 16.024 | sign-off bench, `workload` |
| Beats lost under random ready | 0 | 0 | sign-off bench, `workload` and `backpressure` |
| Router and DRC violations | 0 | 0 and 0 (deck on 88 of 437 windows; 265 of 437 over seven draws) | sign-off routing and drc groups |
| Static IR drop | 3% per rail | VDD 2.33%, VSS 2.07% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 54.60 mW, of which SRAMs 24.79 mW | sign-off power group |
| Idle standard-cell power | at most 12% of full load at TT | 1.93% (0.638 of 33.09 mW) | own check, extracted parasitics |
| Coverage, lines and branches | 90% | 99.0%, 97.2% | sign-off coverage group |
| Mutants caught, all and control | 85%, 70% | 100%, 85% | sign-off mutants group |

The RTL is frozen at commit e6bd90d (LANES 3), with a die of 186.46 x 223.02 um and a core of 182.14 x 218.70 um at 54% starting utilization. The block is one flat level, so no timing across a hierarchy is needed.

What changed in this release: the scan chains are ordered along the clock tree before hold repair, which took the hold buffers from 15,618 to 9,162 (those on scan shift from 8,645 to 856) and the standard-cell area from 13,485 to 12,957 um2. The clock check holds both trees to 30 ps of skew at SS, TT and FF. `make views` writes hand-off constraints for each mode and corner that read without the sign-off command's helper, and checks the timing views and the abstract against the block. `make paths` records the worst paths, the SRAM paths, the hold buffers and the clock insertion (`runs/009_paths.txt`).

Nothing stands in the open list. The known weaknesses, and what was not checked:

- The solver keeps its working matrices in registers (about 34,000 cells against the plan's 9,000), while the scratch keeps only the rounded estimate. The cell count is therefore half as much again as the first estimate, and the synthesis count of the frozen RTL is the planned size. Moving the working set into the scratch is left to a later release.
- The scan chains are balanced over the sixteen fixed scan ports, so a core chain holds 1,043 or 1,044 flops and one pattern shifts in 10.44 us at 100 MHz.
- The three mutants that survive the sign-off mutant run (91, 102 and 108) are proved equivalent on the cones of the lane and the bin fetch by `make proofs`, under assumptions that the specification states and that assertions bound into the engine confirm over the testbench's runs. Those assumptions are argued from the RTL, not proved at the engine level, and the equivalence checker gives no answer for the mutants on the whole block (`make proofs-ports`).
- The DRC deck judges a sample of windows. Seven draws on the release layout judged 265 of the die's 437 windows, with markers only in the rules that stock blocks break too. The other 172 windows are unchecked.
- The SRAMs have typical-only Liberty views, so every SRAM path, the power and the drop are estimates. The timing views, their hand-off constraints and what they leave out are described in the integration notes (`doc/integration.rst`).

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

It runs the sign-off command's lock, design, bench, coverage and mutant groups, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, and the unit benches.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, runs the project's own checks of the final layout (floorplan, clock tree, scan shift, four-state reset, SLVT share and idle power) and then the whole sign-off, in about 105 minutes on eight threads and four sign-off jobs. The stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF and the hand-off constraints of both modes at each corner into `build/ceq_engine/views/`, and checks each of them against the block. Other targets: `make picture`, `make picture-routed`, `make equivalence`, `make paths`, `make proofs` (the surviving mutants on their cones, about 4 minutes) and `make proofs-ports`.
