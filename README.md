# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no more decisions change than a set threshold or a pass limit of up to eight is reached. An optional rule also ends a group once the change count stops falling. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and the stop rules and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout of release 1.6 (DEF 9e51deeb), with its 45 spare clusters framed in white" width="320">

## Targets and results

Release 1.6 is one layout (final DEF 9e51deeb), closed at 800 ps, with SIGNOFF PASS at the release bars as `ceq_engine` at 889 ps (1,125 MHz) and as `ceq_engine_1250` at 800 ps (1,250 MHz). It mends three faults of release 1.5: a group taken while the previous final status beat waited at a stalled result port was dropped, an assertion on the configuration copy failed on legal input, and a port could complete a handshake at an edge at which the logic behind it was already in reset (`runs/035_release_1_6.rst`). The sign-off figures of `ceq_engine_1250` are from run 036, a clean clone of commit 1fb63e1 that ran `make signoff` with the release bars for both grades, and those of `ceq_engine` from run 037, a clean clone of b8a03e7 that ran `make signoff-block` with the release bars, after run 036 had failed it on one recorded figure alone. Both clones rebuilt DEF 9e51deeb and compared run 035's record. The other figures come from the project's own checks of the same DEF in run 035. SRAM figures rest on typical-only views and are estimates.

| Target | Limit | `ceq_engine`, 889 ps | `ceq_engine_1250`, 800 ps | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV, 25 ps uncertainty) | 0 ps or more | +133.92 ps | +44.92 ps | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Hold at FF (8 ps uncertainty), both modes | 0 ps or more | +10.78 ps | +10.78 ps | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Scan shift at 100 MHz, setup at SS | 0 ps or more | +6,237.2 ps | +6,237.2 ps | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Core clock skew at SS, TT and FF | 30 ps | 26.2, 24.6, 24.9 ps | the same | own clock check, run 035 (442a7ac layout) |
| `lane_cycles_per_vector` (throughput), beats lost | at most 16.16, 0 | 16.024, 0 | 16.024, 0 | sign-off bench, runs 037 and 036 |
| SLVT share of cells, LVT free | at most 25% | 15.5% | 15.5% | own check, run 035 (442a7ac layout) |
| Idle standard-cell power at TT | at most 12% of full load | 2.26% | 2.13% | own check, run 035 (442a7ac layout) |
| Static IR drop, VDD and VSS | 3% per rail | 1.71%, 1.66% | 1.74%, 1.69% | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Workload power at TT | none | 55.47 mW | 59.30 mW | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Outline and abstract | 41,590 um2, 1.2:1 | 41,585 um2, LEF equal to release 1.5's | the same | sign-off runs 037 and 036, views run 035 |
| Scan netlist at the floorplan | 54% within half a point | 11,477.2 um2, 54.1% | the same | floorplan check, runs 035 and 036 |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |
| Coverage (lines, branches); mutants (all, control) | 90%; 85%, 70% | 99.0%, 97.4%; 96.7%, 85% | 99.0%, 97.4%; 96.7%, 85% | sign-off, runs 037 (b8a03e7) and 036 (1fb63e1) |

## Building, testing and sign-off

You need the installed sign-off command `signoff` (not part of this repository), the tools that `tools/README.rst` lists with their versions and steps (for synthesis, layout, simulation and equivalence, and OpenROAD, OpenSTA, Verilator, Yosys with SBY and KLayout), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of `ceq_engine`, its design and bench groups of `ceq_engine_1250` at 800 ps, the flow through placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, the equivalence check of the placed netlist against the RTL, the sign-off's early checks on the placed layout, the project's own floorplan, scan shift, SLVT, four-state reset and reset path checks with their self-tests, the DRC window summary's self-test, and the unit benches of the ring, the model, the lane and the solver.

The layout is built and closed at 800 ps (`CORE_PERIOD` in the Makefile). The stages are `make synth`, `floorplan`, `place` (with the spare cells), `cts`, `route`, `eco` (leaf balance and timing repair on the routed layout), `final` and `views`, and a stage is rebuilt when the content of its inputs changes. `make views` writes the GDS, the LEF abstract, the Liberty views at SS and FF, the netlist, the SPEF, the spare list and the hand-off constraints of each grade into `build/ceq_engine/views/` and checks each of them against the block.

`make signoff` builds every stage from the RTL, writes and checks the views, and signs off both grades side by side, each after its own checks of the final layout (floorplan, clock tree at SS, TT and FF, scan shift, four-state reset, reset paths, SLVT share, and idle power at its own period) and the checks of its hand-off constraints: `ceq_engine` into `build/signoff/full/` (`make signoff-block`) and `ceq_engine_1250` into `build/signoff/full_1250/` (`make signoff-grade`). Make fails at the end on any miss. Run at most two sign-offs at a time, since each took up to 20.7 GB in run 036 (integration notes). Give `SIGNOFF_FLAGS=--release` for the release bars. To sign off one grade on a built layout, give the run its own folder (for `ceq_engine_1250`, `make grade-description` first writes its design description):

    signoff run signoff/ceq_engine.toml --release --out build/signoff/release

Other targets: `make units`, `make power-889` and `power-800`, `make function` and `function-grade` (the sign-off's source groups of each grade), `make picture` and `picture-routed`, `make equivalence`, `make paths` (worst paths, SRAM clocks, hold buffers), `make drc-windows`, `make reset-paths`, `make solver-cells`, `make bench-mutations`, `make proofs` and `proofs-ports` (the surviving mutants), and for a later metal-only change on this base, `make metal-eco`, `metal-eco-paths` and `masks` with `EDITS=<edit list>`, and their self-tests.

`doc/` holds the specification, interface, solver arithmetic, testbench, design review, integration notes and release notes.

## Open items

- Sign-off mutant 18 (the core's copy of `STOP` loading on every edge but a transfer's last) still survives, so the mutants figure is 96.7%. The ring unit bench catches it (bench mutation S13). The three surviving control mutants, numbered 91, 103 and 109 in this release's run (91, 102 and 108 in release 1.5's, the same mutations moved by new RTL lines), are proved equivalent on their cones only (`make proofs`, whose cone proofs passed again on release 1.6's RTL in run 035), under assumptions argued from the RTL.
- A port's last handshake after a reset asserts is covered by the constraints' bounds and the reset path check, not by a gate-level simulation with delays. The registered stage of each synchronizer samples the asynchronous assertion, and that a reset falling within its setup window reaches the logic one edge later, with the ports already closed, is argued, not simulated.
- Idle standard-cell power at 889 ps rose from 2.00% to 2.26% of full load (0.691 to 0.771 mW), in the free-running part of the core clock tree, which the tree builder made larger for this netlist while the tree's insertion fell by 28.5 ps.
- Hold at FF is +10.78 ps against release 1.5's +12.03 ps, and the change was not traced path by path. The worst hold paths run from `m_res_tready` into the result stage.
- The paths from `m_res_tready`, whose 445 ps budget keeps its value in both grades, are within 1.2 ps of the worst setup paths at 800 ps (+43.5 ps against the solver's +42.4 ps in the flow's timing).
- The DRC deck judges a sample of windows. Run 036's draw judged 88 of the 437, and 349 were not judged on this layout (121 over macros, 63 in channels, 165 among cells).
- The bench cannot force a stall at the end of a pass, so review finding 36 rests on random ready and on equivalence.
- The solver takes about 35,000 cells against the plan's 9,000 (run 011), and the SRAMs have typical-only views.

## Releases

Each release is rebuilt from its own commit with the command below, and `doc/releases.rst` gives its account.

| Release | Commit | Command | Final DEF (sha256) | Runs and record |
|---|---|---|---|---|
| 1.0 | 5e9c32b | `make final` | 880bb9ba | runs 009 and 010, `runs/009_release_1_0.rst` |
| 1.1 | 16085a5 | `make final` | ab80b9fb | runs 012, 013, 015 and 017, `runs/012_release_1_1.rst` |
| 1.2 | 16085a5 | `make functional-eco` (on release 1.1's layout) | 6a1b954d | runs 016 and 018, `runs/014_release_1_2.rst` |
| 1.3 | 9db3662 | `make final` | d9d7dc20 | runs 019 to 022, `runs/019_release_1_3.rst` |
| 1.4 | 1dcbf78 | `make metal-eco` (on release 1.3's layout) | 5321efc5 | runs 023 to 027, `runs/023_release_1_4.rst` |
| 1.5 | e33075c | `make final` | 7f628850 | runs 028 to 034, `runs/028_release_1_5.rst` |
| 1.6 | b8a03e7 | `make final` | 9e51deeb | runs 035 to 037, `runs/035_release_1_6.rst` |
