# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_eco.png" alt="Routed layout of release 1.2" width="320">

## Release 1.2

Release 1.2 adds the change threshold (register map version 2): a ring register `THRESHOLD` at address 0x02 lets a group end once a pass changes no more than T decisions, and with T at 0 the engine behaves exactly as release 1.1 (interface description, section Passes and the stop rule). The change was made as a functional ECO on release 1.1's routed database, with every cell of release 1.1 that the change keeps left in place. The ECO layout (final DEF sha256 6a1b954d) is built from commit 7121dfd by `make functional-eco`, on release 1.1's layout, which the same checkout still builds with `make final` from the frozen sources.

Run 016, a clean clone of commit 7121dfd, ran `make eco-signoff` with `--record`: make rebuilt release 1.1's layout from the frozen sources to the same DEF (ab80b9fb), applied the patch, ran the ECO, wrote and checked the ECO's views, compared its abstract with release 1.1's, ran the project's own checks of the ECO layout and then the ECO configuration's whole sign-off, with the frozen group against release 1.1's DEF: **SIGNOFF PASS** for `ceq_engine_eco`, 29 groups passed and every own check passed (106 minutes). Run 015 signed release 1.1's layout off again from the release 1.2 checkout (commit 2b95b58, whose block sign-off inputs are those of 7121dfd): **SIGNOFF PASS** for `ceq_engine`, 28 groups, with the record equal to release 1.1's. The release bars then ran on both layouts, run 017 on release 1.1's and run 018 on the ECO's: both gave **SIGNOFF PASS** under `--release`, with the record compared and no open item named (`ceq_engine` 29 groups in 100 minutes, `ceq_engine_eco` 30 groups in 78 minutes). Run 014, the first clean clone, failed the own clock check on the ECO layout, and commit 7121dfd mended it. The figures below are from run 016 unless the source says otherwise, and `runs/signoff.csv` holds both configurations' records. The record of the release is `runs/014_release_1_2.rst`.

| Target | Limit | Release 1.2 (run 016) | Release 1.1 (run 012) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +39.8 ps slack (TT +180.7, FF +230.9) | +39.7 ps | sign-off slack group |
| Hold, both modes | 0 ps or more | +8.4 ps at FF (SS +28.4, TT +16.3) | +8.2 ps | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,125.3 ps at SS | +6,240.2 ps | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps at each corner | 345.4 ps, 24.9 ps at SS (TT 252.2, 16.4; FF 200.5, 16.5); sign-off 348.5 ps, 25.6 ps | 345.2 ps, 24.9 ps | own clock check; sign-off clocks group |
| Ring clock insertion, skew | 30 ps skew | 122.6 ps, 18.0 ps at SS (TT 14.5, FF 13.1) | 120.9 ps, 7.3 ps | own clock check |
| Port registers from the mean arrival | 30 ps | 11.3 ps | 11.3 ps | sign-off clocks group |
| Cells | 75,018 planned at RTL freeze | 75,764 at synthesis of the patched RTL, 85,572 in the final netlist | 75,018, 85,260 | synthesis; own SLVT check |
| SLVT share of cells | at most 25% | 7.9% | 7.9% | own check |
| Outline | 41,590 um2, 1.2:1 | 41,585 um2 (186.46 x 223.02 um), 57.2% routed, abstract equal to release 1.1's | 41,585 um2, 57.1% | sign-off goals group; `make eco-views` |
| Start cells moved or resized | 0 | 0 and 0; 431 cells added, 119 removed, 1,057 nets rerouted | n/a | sign-off frozen group and goals |
| Core chains within one flop | spread at most 1 | 1,044 or 1,045 flops, chain 15 281 | 1,043 or 1,044, 255 | own floorplan and scan shift checks |
| `lane_cycles_per_vector` at T = 0 | at most 16.16 | 16.024 | 16.024 | sign-off bench, `workload` |
| Beats lost under random ready | 0 | 0 | 0 | sign-off bench |
| Router and DRC violations | 0 | 0 and 0 (deck on 88 of 437 windows; 264 of 437 over seven draws, the windows of 396 of the 431 new cells among them) | 0 and 0 | sign-off routing and drc groups |
| Static IR drop | 3% per rail | VDD 2.06%, VSS 1.97% | 2.06%, 1.97% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 54.43 mW, of which SRAMs 24.79 mW, clock 9.91 mW | 54.42 mW | sign-off power group |
| Idle standard-cell power | at most 12% of full load at TT | 1.76% (0.580 of 32.97 mW) | 1.75% | own check, extracted parasitics |
| Coverage, lines and branches | 90% | 99.0%, 97.2% (98.9%, 97.1% by the twelve runs alone) | 99.0%, 97.2% | sign-off coverage group |
| Mutants caught, all and control | 85%, 70% | 100%, 85% | 100%, 85% | sign-off mutants group |

What the ECO did, as its log and the sign-off's frozen group give it (`runs/014_release_1_2.rst`):

- The patch in `eco/` changes the RTL, the model, the testbench and the unit benches of the ring and the model, and make applies it to a copy in `build/ceq_engine_eco/source/`. The frozen RTL, model and testbench of release 1.1 are unchanged, and the lock compares them.
- The patched RTL is synthesized with the block's settings. The ECO script builds a target netlist from it that keeps release 1.1's scan flops, chains, clock gates and cell sizes, and has the layout tool take it on. It adds 339 cells (40 registers, 3 clock gates, 296 gates, of which 19 tie cells that hold an input of a kept gate), removes the 119 cells that the change leaves dead, and reconnects the enables of 24 clock gates whose function changed: 22 gates of the group outcome bank (review finding 26), and those of the status pass and the group mode. It stops if a changed register lies outside the stop rule, the configuration path, the ring node and the status beat's final flag (finding 28).
- The new flops hang on the clock gates of their neighbours, and the three new gates of `THRESHOLD` beside the nearest ring gate, with its cell. The 14 new core flops join the core chains at their heads, so every core chain holds 1,044 or 1,045 flops, and the 26 ring flops join chain 15, now 281 flops (finding 27).
- Every cell of release 1.1 is held while the new cells are placed and the changed nets routed. The repair mends only the hold misses that the ECO made, to the block's 10 ps margin, with 87 buffers, and 5 slew buffers. No start cell moved or changed size.
- The abstract equals release 1.1's byte for byte, so chip integration takes the new netlist, Liberty views, SPEF, GDS and hand-off constraints (`make eco-views`, integration notes).

Open items and weaknesses of release 1.2:

- Nothing stands in an open list, and the release bars passed on both layouts.
- The DRC deck judges a sample of windows. Over the default draw and seeds 2 to 7 it judged 264 of the ECO layout's 437 windows, and 36 of the 48 windows that hold new cells (396 of the 431 cells, `make drc-windows DRC_START=...`); 12 such windows, with 35 new cells, went unjudged.
- The sign-off bench takes twelve runs at most, so the six runs of the threshold stand in the ECO configuration's extra bench, which counts for coverage and mutants but not at a release. `make eco-units`, which CI runs, runs all eighteen on the patched copy. At a release, coverage and mutants rest on the twelve runs of release 1.1 alone (98.9% of lines, 97.1% of branches, mutants 100% and 85%), in which T stays 0.
- The ECO's 19 tie cells hold an input of a kept gate at 1 where the netlist update chose that over rebuilding the gate. They are correct, as the equivalence group proves, but they are cells that a resynthesis would not have.
- The three new `THRESHOLD` gates hang on one ring leaf beside a start gate. That leaf's other gated flops arrive later, and the worst hold path at FF is now one of them (`status_word[26]` to `status_word[19]`, +8.4 ps against release 1.1's +8.2 ps on another path). The ring tree's skew at SS rose from 7.3 to 18.0 ps, within the 30 ps limit.
- Shift setup at SS fell by 115 ps to +6,125.3 ps, because the ring's read mux, which now also serves address 0x02, lies on the path from `ring_in_data` to `ring_out_data`.
- The ECO's report of each leaf that took new sinks counts the registers on the leaf itself, not those behind the gates that hang on it. The sign-off's slack group times every path of the block, those included.
- `flow/read_final.tcl`, which the clock check and the ECO path report share, repeats the reading of one corner's libraries that `flow/report_paths.tcl` and `flow/view_corner.tcl` have, as the tree's duplicate listing shows.
- Runs 015 and 016 ran from commits 2b95b58 and 7121dfd. The later commits add the path report, the picture and the documents, and change no input of either layout or sign-off.

## Release 1.1

Release 1.1 is the layout built from commit e40f69f (final DEF sha256 ab80b9fb), and every later commit builds it again with `make final`. Runs 012 (a clean clone's `make signoff` with `--record`) and 013 (the release bars) signed it off, and run 015 signed it off again from the release 1.2 checkout. It carries 3,823 hold buffers in place of release 1.0's 9,162; its record is `runs/012_release_1_1.rst`, with the paths record `runs/012_paths.txt`. The RTL is frozen at commit e6bd90d (LANES 3), with a die of 186.46 x 223.02 um and a core of 182.14 x 218.70 um at 54% starting utilization. The block is one flat level, so no timing across a hierarchy is needed. To rebuild release 1.0, check out commit 5e9c32b (final DEF 880bb9ba, runs 009 and 010).

The known weaknesses of release 1.1 hold for release 1.2 too:

- The solver is large. Synthesized alone it takes 35,048 cells against the plan's 9,000, which is why the block's count is half as much again as the first estimate, and the synthesis count of the frozen RTL is the planned size. Its two engines' datapaths and root units take 36% of it, the register-held entries with their write selection and operand multiplexers 27%, and the loader 17% (run 011, `runs/011_solver_cells.rst`). The reviewed plan to move the working set into the scratch has to keep the rows, the triangular factor, the reciprocals and the loaded diagonals in registers (design review, rows 19 to 23). Such a move could therefore recover at most the entries' operand multiplexers and the loader, 10,866 cells (14% of the block).
- The scan chains are balanced over the sixteen fixed scan ports, so a core chain holds 1,044 or 1,045 flops in release 1.2 (1,043 or 1,044 in release 1.1) and one pattern shifts in 10.45 us at 100 MHz.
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
| `eco/` | Release 1.2's change to the frozen RTL, model, testbench and unit benches, as a patch that make applies to a copy |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing, the routed ECO (leaf balance and repair), finishing, the hand-off views, and release 1.2's functional ECO (`eco_target.py`, `functional_eco.tcl`) |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations of the block and of release 1.2's ECO, and the locked limits (open items, when there are any, stand in `signoff/pending`) |
| `doc/` | Specification, interface, solver arithmetic, design review and integration notes |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of the block, and the lock, design and bench groups of the ECO's configuration on the patched copy, the eighteen runs of the patched testbench and the patched unit benches of the ring and the model, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, runs the project's own checks of the final layout (floorplan, clock tree, scan shift, four-state reset, SLVT share and idle power) and then the whole sign-off, in about 95 minutes on eight threads and four sign-off jobs. Ahead of the block's own sign-off it does the same for release 1.2: `make eco-signoff` applies the patch, synthesizes the patched RTL, runs the ECO on release 1.1's final database (`make functional-eco`), writes and checks the ECO's views (`make eco-views`, which also compares its abstract with release 1.1's), runs the own checks on the ECO layout (`make eco-checks`) and signs it off with `signoff/ceq_engine_eco.toml`, in about another 100 minutes. `make functional-eco-selftest` shows the ECO stopping when a changed register lies outside the set it allows, and `make eco-picture` draws the ECO layout. The stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF and the hand-off constraints of both modes at each corner into `build/ceq_engine/views/`, and checks each of them against the block. Other targets: `make picture`, `make picture-routed`, `make equivalence`, `make paths` (with `SIGNOFF_RUN=build/signoff/full` for hold on sign-off's parasitics too), `make drc-windows` (with `DRC_FOLDERS` naming the sign-off runs' `drc` folders), `make solver-cells`, `make proofs` (the surviving mutants on their cones, about 4 minutes) and `make proofs-ports`.
