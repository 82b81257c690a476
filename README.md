# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

![Placed layout](doc/layout_placed.png)

## Status

The design is **not signed off**. The table gives the targets and what has been measured so far, with the commit and run that each figure comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C with OCV | not yet measured | |
| Cells | about 50,000 | not yet measured | |
| Bench throughput, `lane_cycles_per_vector` | at most 16.16 | not yet measured | |
| Beats lost under random ready | 0 | not yet measured | |
| SLVT share | at most 25% | not yet measured | |
| Aspect ratio, starting utilization | 1.2:1, 54% | not yet measured | |
| Static IR drop | 3% per rail | not run | |
| Idle standard-cell power | at most 12% of full load at TT | not run | |

What is closed and what is open is listed in `signoff/pending` and in the run records under `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine's SystemVerilog, one module per file |
| `model/` | The bit-exact reference model, an untimed SystemVerilog class |
| `tb/` | The self-checking top-level testbench and the SRAM simulation models |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of layout runs and a record of each run that decided something |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench groups (mutants included), the layout flow through placement with its checks, the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, and the floorplan and scan target check.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture` and `make eqcheck`.
