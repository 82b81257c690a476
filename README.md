# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no more decisions change than a set threshold or a pass limit of up to eight is reached. An optional rule also ends a group once the change count stops falling. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and the stop rules and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout of release 1.5 at 800 ps (DEF 04f727e2, not yet signed off), with its 45 spare clusters framed in white" width="320">

## Targets and results

Release 1.4 is the released design. Release 1.5 is in progress: one layout, closed at 800 ps, is signed off in two grades, `ceq_engine` at 889 ps (1,125 MHz) and `ceq_engine_1250` at 800 ps (1,250 MHz). Until then the 889 ps column gives release 1.4, from one clean clone of commit 1dcbf78: its sign-off as `ceq_engine_meco` at the release bars (run 024, against run 025's record) and its own checks (run 023). SRAM figures rest on typical-only views and are estimates.

| Target | Limit | 889 ps, release 1.4 | 800 ps, `ceq_engine_1250` | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV, 25 ps uncertainty) | 0 ps or more | +48.9 ps | not yet signed off | sign-off, run 024 |
| Hold at FF (8 ps uncertainty), both modes | 0 ps or more | +11.4 ps | not yet signed off | sign-off, run 024 |
| Scan shift at 100 MHz, setup at SS | 0 ps or more | +6,221.8 ps | not yet signed off | sign-off, run 024 |
| Core clock skew at SS, TT and FF | 30 ps | 25.5, 22.0, 26.8 ps | not yet signed off | own clock check, run 023 |
| `lane_cycles_per_vector` (throughput) | at most 16.16 | 16.024 | not yet signed off | sign-off bench, run 024 |
| Beats lost under random ready | 0 | 0 | not yet signed off | sign-off bench, run 024 |
| SLVT share of cells, LVT free | at most 25% | 5.8% | not yet signed off | own check, run 023 |
| Idle standard-cell power at TT | at most 12% of full load | passed (1.96% on the base, run 020) | not yet signed off | own check, run 023 |
| Static IR drop | 3% per rail | VDD 2.08% | not yet signed off | sign-off, run 024 |
| Outline and abstract | 41,590 um2, 1.2:1 | 41,585 um2, LEF equal to release 1.3's | not yet signed off | sign-off, run 024 |
| Router and DRC violations | 0 | 0 and 0 | not yet signed off | sign-off, run 024 |
| Coverage (lines, branches); mutants (all, control) | 90%; 85%, 70% | 99.0%, 97.4%; 96.7%, 85% | not yet signed off | sign-off, run 024 |
| Power on the workload at TT | none | 54.01 mW | not yet signed off | sign-off, run 024 |

## Building, testing and sign-off

You need the installed sign-off command `signoff` (not part of this repository), the tools that `tools/README.rst` lists with their versions and steps (for synthesis, layout, simulation and equivalence, and OpenROAD, OpenSTA, Verilator, Yosys with SBY and KLayout), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of `ceq_engine`, its design and bench groups of `ceq_engine_1250` at 800 ps, the flow through placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, the equivalence check of the placed netlist against the RTL, the sign-off's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches of the ring, the model, the lane and the solver.

The layout is built and closed at 800 ps (`CORE_PERIOD` in the Makefile). The stages are `make synth`, `floorplan`, `place` (with the spare cells), `cts`, `route`, `eco` (leaf balance and timing repair on the routed layout), `final` and `views`, and a stage is rebuilt when the content of its inputs changes. `make views` writes the GDS, the LEF abstract, the Liberty views at SS and FF, the netlist, the SPEF, the spare list and the hand-off constraints of each grade into `build/ceq_engine/views/` and checks each of them against the block.

`make signoff` builds every stage from the RTL, runs the project's own checks of the final layout (floorplan, clock tree at SS, TT and FF, scan shift, four-state reset, SLVT share and idle power) and the checks of the views, and then the whole sign-off of `ceq_engine`. `make signoff-grade` signs off `ceq_engine_1250` in the same way, with idle power at 800 ps (`make grade-checks`) as its own check. Make fails at the end on any miss. Run at most two sign-offs at a time (four at once ran out of memory in run 023). For the release bars on a built layout, give each run its own folder (for `ceq_engine_1250`, `make grade-description` first writes its design description):

    signoff run signoff/ceq_engine.toml --release --out build/signoff/release

Other targets: `make units`, `make power-889` and `power-800`, `make function` and `function-grade` (the sign-off's source groups of each grade), `make picture` and `picture-routed`, `make equivalence`, `make paths` (worst paths, SRAM clocks, hold buffers), `make drc-windows`, `make solver-cells`, `make bench-mutations`, `make proofs` and `proofs-ports` (the surviving mutants), and for a later metal-only change on this base, `make metal-eco`, `metal-eco-paths` and `masks` with `EDITS=<edit list>`, and their self-tests.

`doc/` holds the specification, interface, solver arithmetic, testbench, design review, integration notes and release notes.

## Open items

Carried from release 1.4, whose release notes give them in full:

- Sign-off mutant 18 (the core's copy of `STOP` loading on every edge but a transfer's last) cannot be seen at the ports and survives, so the mutants figure is 96.7%. The ring unit bench catches it (bench mutation S13).
- Mutants 91, 102 and 108 are proved equivalent on their cones only (`make proofs`), under assumptions argued from the RTL.
- The DRC deck judges a sample of windows. Seven draws judged 263 of the 437, and 16 windows that hold release 1.4's changed nets were never judged.
- Release 1.3's routed repair left seven clock inverters on data nets, which only a new base can remove.
- The bench cannot force a stall at the end of a pass, so review finding 36 rests on random ready and on equivalence.
- The core clock insertion at SS (360.0 ps) is over release 1.0's 333.6 ps, and the ring tree's is 203.3 ps against release 1.2's 122.6 ps.
- The solver takes 35,048 cells against the plan's 9,000 (run 011).
- Release 1.4's `make signoff` in a clean clone did not end in success, because four sign-offs at once ran out of memory.

## Releases

Each release is rebuilt from its own commit with the command below, and `doc/releases.rst` gives its account.

| Release | Commit | Command | Final DEF (sha256) | Runs and record |
|---|---|---|---|---|
| 1.0 | 5e9c32b | `make final` | 880bb9ba | runs 009 and 010, `runs/009_release_1_0.rst` |
| 1.1 | 16085a5 | `make final` | ab80b9fb | runs 012, 013, 015 and 017, `runs/012_release_1_1.rst` |
| 1.2 | 16085a5 | `make functional-eco` (on release 1.1's layout) | 6a1b954d | runs 016 and 018, `runs/014_release_1_2.rst` |
| 1.3 | 9db3662 | `make final` | d9d7dc20 | runs 019 to 022, `runs/019_release_1_3.rst` |
| 1.4 | 1dcbf78 | `make metal-eco` (on release 1.3's layout) | 5321efc5 | runs 023 to 027, `runs/023_release_1_4.rst` |
| 1.5 | in progress | | | |
