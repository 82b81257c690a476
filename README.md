# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no more decisions change than a set threshold or a pass limit of up to eight is reached. An optional rule also ends a group once the change count stops falling. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and the stop rules and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout of release 1.5 (DEF 7f628850), with its 45 spare clusters framed in white" width="320">

## Targets and results

Release 1.5 is one layout (final DEF 7f628850), closed at 800 ps, with SIGNOFF PASS at the release bars as `ceq_engine` at 889 ps (1,125 MHz) and as `ceq_engine_1250` at 800 ps (1,250 MHz). Its clean clone's `make signoff` still ended with an error, which the first open item explains. The figures are from run 034, a clean clone of commit e33075c that ran `make signoff` with the release bars for both grades, against run 032's record, and from the own checks of run 031 on the same DEF (`runs/028_release_1_5.rst`). SRAM figures rest on typical-only views and are estimates.

| Target | Limit | `ceq_engine`, 889 ps | `ceq_engine_1250`, 800 ps | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV, 25 ps uncertainty) | 0 ps or more | +132.95 ps | +43.95 ps | sign-off, run 034 (e33075c) |
| Hold at FF (8 ps uncertainty), both modes | 0 ps or more | +12.03 ps | +12.03 ps | sign-off, run 034 (e33075c) |
| Scan shift at 100 MHz, setup at SS | 0 ps or more | +6,242.7 ps | +6,242.7 ps | sign-off, run 034 (e33075c) |
| Core clock skew at SS, TT and FF | 30 ps | 26.3, 20.2, 20.7 ps | the same | own clock check, run 031 (fa56cca layout, 3cce13a) |
| `lane_cycles_per_vector` (throughput), beats lost | at most 16.16, 0 | 16.024, 0 | 16.024, 0 | sign-off bench, run 034 (e33075c) |
| SLVT share of cells, LVT free | at most 25% | 14.0% | 14.0% | own check, run 031 (fa56cca layout, 3cce13a) |
| Idle standard-cell power at TT | at most 12% of full load | 2.00% | 1.88% | own check, run 031 (fa56cca layout, 3cce13a) |
| Static IR drop, VDD and VSS | 3% per rail | 1.69%, 1.64% | 1.72%, 1.67% | sign-off, run 034 (e33075c) |
| Workload power at TT | none | 55.82 mW | 59.70 mW | sign-off, run 034 (e33075c) |
| Outline and abstract | 41,590 um2, 1.2:1 | 41,585 um2, LEF equal to release 1.3's | the same | sign-off run 034 (e33075c), views run 031 |
| Scan netlist at the floorplan | 54% within half a point | 11,515.1 um2, 54.2% | the same | floorplan check, runs 031 and 034 |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off, run 034 (e33075c) |
| Coverage (lines, branches); mutants (all, control) | 90%; 85%, 70% | 99.0%, 97.4%; 96.7%, 85% | 99.0%, 97.4%; 96.7%, 85% | sign-off, run 034 (e33075c) |

## Building, testing and sign-off

You need the installed sign-off command `signoff` (not part of this repository), the tools that `tools/README.rst` lists with their versions and steps (for synthesis, layout, simulation and equivalence, and OpenROAD, OpenSTA, Verilator, Yosys with SBY and KLayout), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of `ceq_engine`, its design and bench groups of `ceq_engine_1250` at 800 ps, the flow through placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, the equivalence check of the placed netlist against the RTL, the sign-off's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches of the ring, the model, the lane and the solver.

The layout is built and closed at 800 ps (`CORE_PERIOD` in the Makefile). The stages are `make synth`, `floorplan`, `place` (with the spare cells), `cts`, `route`, `eco` (leaf balance and timing repair on the routed layout), `final` and `views`, and a stage is rebuilt when the content of its inputs changes. `make views` writes the GDS, the LEF abstract, the Liberty views at SS and FF, the netlist, the SPEF, the spare list and the hand-off constraints of each grade into `build/ceq_engine/views/` and checks each of them against the block.

`make signoff` builds every stage from the RTL, writes and checks the views, and signs off both grades side by side, each after its own checks of the final layout (floorplan, clock tree at SS, TT and FF, scan shift, four-state reset, SLVT share, and idle power at its own period) and the checks of its hand-off constraints: `ceq_engine` into `build/signoff/full/` (`make signoff-block`) and `ceq_engine_1250` into `build/signoff/full_1250/` (`make signoff-grade`). Make fails at the end on any miss. Run at most two sign-offs at a time, since each took up to 20.4 GB in run 034 (integration notes). Give `SIGNOFF_FLAGS=--release` for the release bars. To sign off one grade on a built layout, give the run its own folder (for `ceq_engine_1250`, `make grade-description` first writes its design description):

    signoff run signoff/ceq_engine.toml --release --out build/signoff/release

Other targets: `make units`, `make power-889` and `power-800`, `make function` and `function-grade` (the sign-off's source groups of each grade), `make picture` and `picture-routed`, `make equivalence`, `make paths` (worst paths, SRAM clocks, hold buffers), `make drc-windows`, `make solver-cells`, `make bench-mutations`, `make proofs` and `proofs-ports` (the surviving mutants), and for a later metal-only change on this base, `make metal-eco`, `metal-eco-paths` and `masks` with `EDITS=<edit list>`, and their self-tests.

`doc/` holds the specification, interface, solver arithmetic, testbench, design review, integration notes and release notes.

## Open items

- `make signoff` in run 034's clean clone ended with an error although both sign-offs passed at the release bars: the two sign-offs' sub-makes remade the synthesis stamp at once, one removed the other's temporary file, and make skipped the block's view checks. The view checks were then run by hand in the same clone, and 544f83d writes every content stamp through a file of its own. No clean clone has yet run `make signoff` to success with that fix.
- Sign-off mutant 18 (the core's copy of `STOP` loading on every edge but a transfer's last) still survives, so the mutants figure is 96.7%. The ring unit bench catches it (bench mutation S13). Mutants 91, 102 and 108 are proved equivalent on their cones only (`make proofs`), under assumptions argued from the RTL.
- The core clock insertion at SS is 378.2 ps, against 359.9 ps in release 1.3 and the own check's bound of 400 ps. Finding 42 sets it aside as a lever, and its rise is traced to the buffers below the unit gates.
- The worst setup paths at 800 ps start at `m_res_tready`, whose 445 ps budget keeps its value in both grades (+39.4 ps in the flow's timing).
- The DRC deck judges a sample of windows. Two draws (the default of run 034 and seed 2 of run 031) judged 150 of the 437, and 287 were never judged (118 over macros, 50 in channels, 119 among cells).
- No RTL edit of step 3 was made, since 800 ps closed without one: no register moved or added, no lane or solver stage, and the decision buffers' inputs are not decoded a cycle early. No launch register was duplicated.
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
