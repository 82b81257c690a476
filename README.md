# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Status

The design is **not signed off**. The layout of the frozen RTL (run 006, `runs/006_frozen_rtl_signoff.rst`, commit edcf736) passed every sign-off group that had finished when it was recorded, timing, clocks, LVS, structure, equivalence, power and IR drop among them, while gate simulation, rtl, DRC and the mutant run were still running when the session ended. The run before it (run 005, commit d9fca84) passed DRC and failed gate simulation, structure, power and drop, whose causes were fixed for run 006. The open items stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +31.2 ps slack | sign-off slack group, run 006 |
| Hold at FF | 0 ps or more | +9.4 ps slack | sign-off slack group, run 006 |
| Core clock insertion, skew | about 300 ps, 30 ps | 334.6 ps, 29.7 ps | own clock check, run 006 |
| Cells | about 50,000 | 75,018 at synthesis, 97,764 routed | synthesis at e6bd90d; run 006 |
| SLVT share of cells | at most 25% | 8.8% at synthesis, 6.4% routed | synthesis; own check, run 006 |
| Outline | 1.2:1, 54% starting utilization | 1.2:1, 54.0% at floorplan, 59.9% routed | floorplan and clock checks, run 006 |
| `lane_cycles_per_vector` | at most 16.16 | 16.024 | bench `workload`, commit 586fd08 |
| Beats lost under random ready | 0 | 0 | bench `workload` and `backpressure` |
| Router and DRC violations | 0 | 0 router; DRC 0 on 88 of 437 windows in run 005, not finished in run 006 | sign-off |
| Static IR drop | 3% per rail | VDD 2.46%, VSS 1.91% (SRAMs at 2.5 mW, typical-only views: estimates) | sign-off ir group, run 006 |
| Idle standard-cell power | at most 12% of full load at TT | 1.84% (0.623 of 33.82 mW) | own check on the final netlist with extracted parasitics, run 006 |

The RTL is frozen at commit e6bd90d (LANES 3), with a die of 186.46 x 223.02 um and a core of 182.14 x 218.70 um at 54% starting utilization. The block is one flat level, so no timing across a hierarchy is needed.

The cell count is half as much again as the requirement's, mostly because the solver keeps its working matrices in registers (about 34,000 cells against the plan's 9,000). The scan chains hold about 1,040 flops each against the plan's 600. Both are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine's SystemVerilog, one module per file |
| `model/` | The bit-exact reference model, an untimed SystemVerilog class |
| `tb/` | The self-checking top-level testbench and the SRAM simulation models |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing and finishing |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, solver arithmetic, design review and integration notes |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, and the unit benches.

`make signoff` builds every stage from the RTL to the GDS and runs the whole sign-off. Other targets: `make synth`, `make floorplan`, `make place`, `make picture` and `make eqcheck`.
