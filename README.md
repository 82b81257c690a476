# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_meco.png" alt="Routed layout of release 1.4, with the 110 spare cells that it uses filled in yellow and the pins of its 176 touched nets outlined in orange" width="320">

## Releases

Each release is rebuilt from its own commit. A stage is redone only when its inputs' content changes, so a checkout of the commit followed by the command gives the same final DEF.

| Release | Commit | Command | Final DEF (sha256) | Runs and record |
|---|---|---|---|---|
| 1.0 | 5e9c32b | `make final` | 880bb9ba | runs 009 and 010, `runs/009_release_1_0.rst` |
| 1.1 | 16085a5 | `make final` | ab80b9fb | runs 012, 013, 015 and 017, `runs/012_release_1_1.rst` |
| 1.2 | 16085a5 | `make functional-eco` (on release 1.1's layout) | 6a1b954d | runs 016 and 018, `runs/014_release_1_2.rst` |
| 1.3 | 9db3662 | `make final` | d9d7dc20 | runs 019 to 022, `runs/019_release_1_3.rst` |

Each release's account, with its targets against the release before, what changed and its open items, is in the release notes, `doc/releases.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine's SystemVerilog, one module per file |
| `model/` | The bit-exact reference model, an untimed SystemVerilog class |
| `tb/` | The self-checking top-level testbench and the SRAM simulation models |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan with the released pins, power grid, scan, spare cells, placement, clock tree, routing, the routed ECO (leaf balance and repair), finishing, the hand-off views and the spare list, the metal-only ECO with its edit list, and the mask list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `eco/` | Release 1.4's change to the RTL, model, testbench and unit benches, as a patch that make applies to a copy |
| `signoff/` | The block's and the ECO's sign-off configurations and their locked limits (open items, when there are any, stand in `signoff/pending`) |
| `doc/` | Specification, interface, solver arithmetic, testbench, design review and integration notes, and the layout pictures |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of the block, the lock, design and bench groups of the ECO configuration on the patched copy, the patched copy's testbench and ring and model unit benches, the flow through placement with the spare cells (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches of the ring, the model, the lane and the solver.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, and release 1.4's ECO layout and views from them, runs the project's own checks of each final layout (floorplan, clock tree at SS, TT and FF, scan shift, four-state reset, SLVT share and idle power), runs the checks of the views, and then the whole sign-off of `ceq_engine` and of `ceq_engine_meco`, side by side, in about two hours on eight threads. A miss in a view check does not stop the sign-off, which reads the layout rather than the views, but make fails at the end when any check or either sign-off missed. Four sign-offs at once ran out of memory on this 48 GB machine (run 023), so run the release bars (`signoff run signoff/ceq_engine_meco.toml --release`) beside at most one other. The stages are `make synth`, `floorplan`, `place` (with the spare cells), `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF, the spare list and the hand-off constraints of both modes at each corner into `build/ceq_engine/views/`, checks each of them against the block and compares the abstract with the released one. Other targets: `make picture`, `make picture-routed` (with the spare clusters framed), `make equivalence`, `make paths` (with `SIGNOFF_RUN=build/signoff/full` for hold on sign-off's parasitics too), `make drc-windows` (with `DRC_FOLDERS` naming the sign-off runs' `drc` folders, and `DRC_CHANGED_NETS` a list of touched nets with `BUILD=build/ceq_engine_meco`), `make solver-cells`, `make bench-mutations` (the testbench against the threshold's mutations, and the patched copy's against the no-progress stop's, about 40 minutes), `make proofs` (the surviving mutants on their cones, about 4 minutes) and `make proofs-ports`. Release 1.4's targets: `make metal-eco` (the ECO on release 1.3's final database, into `build/ceq_engine_meco/`), `make metal-eco-selftest`, `make meco-synth`, `make meco-views`, `make meco-checks`, `make meco-paths` (worst paths through the touched nets), `make masks` and `make masks-selftest`, `make picture-meco` and `make meco-units`.
