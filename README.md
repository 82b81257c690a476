# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Status

The whole sign-off passes. A clean clone of commit 062a0f9 ran `make signoff`, which rebuilt every stage to the GDS and the hand-off views, ran the project's own checks and then the sign-off command in both modes (`func`, `shift`) at SS, TT and FF: **SIGNOFF PASS**, 28 groups passed, and every own check passed (run 008, `runs/008_gated_scan_signoff.rst`). The proofs of three surviving mutants end undecided, and that item stands in `signoff/pending`.

All figures below are from run 008 (commit 062a0f9) unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +32.9 ps slack (TT +157.8, FF +207.7) | sign-off slack group |
| Hold, both modes | 0 ps or more | +9.5 ps at FF (SS +24.7, TT +14.6) | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,231.8 ps at SS | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps | 333.1 ps, 27.3 ps (sign-off: 336.5 ps, 26.0 ps) | own clock check |
| Port registers from the mean arrival | 30 ps | 9.5 ps | sign-off clocks group |
| Cells | about 50,000 (first estimate), 75,018 planned at RTL freeze | 75,018 at synthesis, 96,741 placed with taps and fill | synthesis; sign-off |
| SLVT share of cells | at most 25% | 6.7% | own check |
| Outline | 1.2:1, 54% starting utilization | 1.2:1, 54.0% at floorplan, 59.6% routed | floorplan and clock checks |
| `lane_cycles_per_vector` | at most 16.16 | 16.024 | sign-off bench, `workload` |
| Beats lost under random ready | 0 | 0 | sign-off bench, `workload` and `backpressure` |
| Router and DRC violations | 0 | 0 and 0 (deck on 88 of 437 windows) | sign-off routing and drc groups |
| Static IR drop | 3% per rail | VDD 2.37%, VSS 2.07% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 55.04 mW, of which SRAMs 24.79 mW | sign-off power group |
| Idle standard-cell power | at most 12% of full load at TT | 1.90% (0.638 of 33.61 mW) | own check, extracted parasitics |
| Coverage, lines and branches | 90% | 99.0%, 97.2% | sign-off coverage group |
| Mutants caught, all and control | 85%, 70% | 100%, 85% | sign-off mutants group |

The RTL is frozen at commit e6bd90d (LANES 3), with a die of 186.46 x 223.02 um and a core of 182.14 x 218.70 um at 54% starting utilization. The block is one flat level, so no timing across a hierarchy is needed.

The cell count is half as much again as the first estimate, mostly because the solver keeps its working matrices in registers (about 34,000 cells against the plan's 9,000), while the scratch keeps only the rounded estimate. The synthesis count of the frozen RTL is therefore the planned size, and the solver's register-held working set is a known weakness of this release. The scan chains are balanced over the sixteen fixed scan ports, so a core chain holds 1,043 or 1,044 flops and one pattern shifts in 10.44 us at 100 MHz. The three mutants that survive sign-off's mutant run (91, 102 and 108) were found equivalent at the ports by simulation, but the equivalence checker gives no answer for them (`make proofs`). The timing views leave out the exceptions with `-through` or `-to` points, which are the clock crossings, so they can be tighter than the block.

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
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, solver arithmetic, design review and integration notes |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, and the unit benches.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, runs the project's own checks of the final layout (floorplan, clock tree, scan shift, four-state reset, SLVT share and idle power) and then the whole sign-off, in about 85 minutes on eight threads and four sign-off jobs. The stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF and both modes' constraints into `build/ceq_engine/views/`. Other targets: `make picture`, `make picture-routed`, `make eqcheck` and `make proofs`.
