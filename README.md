# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_routed.png" alt="Routed layout of release 1.3, with the 45 spare clusters framed in white" width="320">

## Release 1.3

Release 1.3 is a new base, built from RTL, whose sources carry register map version 2 (the change threshold of release 1.2) and whose layout holds spare cells spread by unit, so that the next change can be made on the metal and via layers alone. It also restores the core clock trunk. The function, the ports, the outline, the pins and every target are release 1.2's, and the LEF abstract equals release 1.2's byte for byte. The layout (final DEF sha256 d9d7dc20) is built from commit 9db3662 by `make final`.

Run 020, a clean clone of commit 9db3662, ran `make signoff` with `--record`: make built every stage from the RTL, wrote and checked the hand-off views, ran the project's own checks of the final layout, all of which passed, and the checks of the views, of which one missed (below), and then the whole sign-off: **SIGNOFF PASS** for `ceq_engine`, 28 groups, with the record written, in 102 minutes. Run 022 ran the release bars (`--release`) on the same layout (final DEF d9d7dc20, in the working checkout at commit bcc90c4, whose layout and sign-off inputs are those of 9db3662): **SIGNOFF PASS**, 29 groups, the record compared (17 of 17) and nothing open, in 86 minutes. Runs 019 and 021 were runs on the way: run 019, group runs and two clean clones that stopped, found the faults that the commits up to 9db3662 mended (the spare tie's name, a ring spare gate that did not open in reset, the pins and RVT layers in the abstract, the clock skew at SS, the SS view's miss and the chain tracers), and run 021 recorded the figure groups on the release layout so that the release bars could start beside run 020. The record of the release is `runs/019_release_1_3.rst`, and the figures below are from run 020 unless the source says otherwise.

| Target | Limit | Release 1.3 (run 020) | Release 1.2 (run 016) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +49.5 ps slack (TT +169.2, FF +220.6) | +39.8 ps | sign-off slack group |
| Hold, both modes | 0 ps or more | +11.4 ps at FF (SS +24.8, TT +17.0) | +8.4 ps | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,255.5 ps at SS | +6,125.3 ps | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps at each corner; insertion at SS at or below release 1.0's 333.6 ps or the difference traced | 359.9 ps, 25.2 ps at SS (TT 265.3, 22.7; FF 212.7, 27.3); trunk 80.1 ps; sign-off 362.9 ps, 31.5 ps | 345.4 ps, 24.9 ps; trunk 96.5 ps | own clock check; `make paths`; sign-off clocks group |
| Ring clock insertion, skew | 30 ps skew, near release 1.1's 7.3 ps | 203.3 ps, 5.0 ps at SS (TT 5.6, FF 7.2) | 122.6 ps, 18.0 ps | own clock check |
| Port registers from the mean arrival | 30 ps | 16.1 ps | 11.3 ps | sign-off clocks group |
| Cells | 75,018 planned at RTL freeze | 75,764 at synthesis, 86,548 in the final netlist, 1,212 of them spare | 75,764, 85,572 | synthesis; final netlist |
| Spare cells | about 45 clusters and 1,100 cells, under 2% of the standard-cell area | 45 clusters, 1,212 cells, 157.1 um2 (1.40% of the cells, 1.24% of the area), 1,148 on `core_clk` and 64 on `ring_clk` | none | `make views` spare list |
| SLVT share of cells | at most 25% | 5.8% | 7.9% | own check |
| Outline and abstract | 41,590 um2, 1.2:1, abstract equal to release 1.2's | 41,585 um2 (186.46 x 223.02 um), 57.5% routed, LEF byte for byte release 1.2's | 41,585 um2, 57.2% | sign-off goals group; `make views` |
| Core chains within one flop | spread at most 1 | 1,051 or 1,052 flops, chain 15 297 (10.52 us a pattern) | 1,044 or 1,045, 281 | own floorplan and scan shift checks |
| `lane_cycles_per_vector` at T = 0 | at most 16.16 | 16.024 | 16.024 | sign-off bench, `workload` |
| Beats lost under random ready | 0 | 0 | 0 | sign-off bench |
| Router and DRC violations | 0 | 0 and 0 (deck on 88 of 437 windows; 263 of 437 over seven draws) | 0 and 0 | sign-off routing and drc groups |
| Static IR drop | 3% per rail | VDD 2.08%, VSS 1.99% | 2.06%, 1.97% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 54.04 mW, of which SRAMs 24.77 mW, clock 9.87 mW | 54.43 mW | sign-off power group |
| Idle standard-cell power | at most 12% of full load at TT | 1.96% (0.635 of 32.46 mW) | 1.76% | own check, extracted parasitics |
| Coverage, lines and branches, at the release bars | 90% | 99.0%, 97.2%, with the threshold scenarios | 98.9%, 97.1% (T = 0 only) | sign-off coverage group |
| Mutants caught, all and control, at the release bars | 85%, 70% | 100%, 85% | 100%, 85% | sign-off mutants group |

What changed from release 1.2:

- The change threshold is in `rtl/`, `model/`, `tb/` and the unit benches of the ring and the model, and `rtl/` and `model/` equal the locked copies. The ECO configuration and release 1.2's ECO scripts are retired, because they could only change the base layers (review finding 33). The earlier releases are rebuilt from their own commits (below).
- The testbench has twelve runs, the sign-off bench's most. The six threshold runs of release 1.2 are further phases of `passes`, `ring` and `resets`, so every threshold scenario runs at the release bars, and `workload` stays at T = 0. The testbench's documentation (`doc/testbench.rst`) maps each old run to its new one and shows each regrouped run failing on the mutations that its parts caught in release 1.2 (`make bench-mutations`, 12 of 12).
- 45 clusters of spare cells (1,212 cells, 157.1 um2 in the final layout, 1.40% of its cells and 1.24% of its standard-cell area) are placed after global placement, one in the middle of each region of about 2,000 cells of a unit and at least one in every unit, with 16 `ring_clk` flops under two gates in the north band and 16 core flops with about 60 gates beside the sequencer and the configuration crossing (findings 30 and 31). Each cluster's gate takes the enable of the unit gate whose cells surround it, so the spare flops have a clock in every mode, clear in reset and stop at idle (finding 32). `make views` writes the spare list, and the picture above frames the clusters.
- The clock script holds the root gate where it is legalized and sizes the trunk's first buffer by its time to the root gate (a BUFx6f). The trunk takes 80.1 ps from the pin to the root gate at SS, against release 1.1's 96.5 ps and release 1.0's 82.2 ps (`make paths`).
- The floorplan keeps release 1.1's core by a setting and places every pin where release 1.1 placed it, from a list generated from release 1.1's final DEF, so the abstract stays as chip integration has it. Clock gates still on the RTL's RVT cell after the tree move to their LVT twin, since an RVT cell would add RVT implant layers to the abstract.
- The leaf balance climbs the tree where a leaf was swapped already, and where an early branch is on LVT cells already it puts one LVT buffer ahead of the leaf driver, in an edit session on the routed layout (10 buffers). The routed repair takes setup up to 40 ps.

Open items and weaknesses of release 1.3:

- Nothing stands in an open list, and the release bars passed.
- The SS timing view misses the project's view check by 0.4 ps: with driven ports it gives `m_res_tready` 28.7 ps of hold slack where the flat block has 34.1 ps, against the check's 5 ps. The layout tool, which writes the views, and the timer that signs the block off take one `OAI22xp33` arc on that path 4.8 ps apart, so the view is pessimistic there. Every other figure of the SS and FF views lies within 5 ps. `make signoff` now runs every view check and prints the miss, and goes on to the sign-off, which reads the layout rather than the views.
- The core insertion at SS is 359.9 ps, over release 1.0's 333.6 ps. The trunk is restored (80.1 ps from the pin to the root gate, against 96.5 ps in release 1.1 and 82.2 ps in release 1.0), and the 26.3 ps lie below the root gate: 13.9 ps from the spare sinks, as the same flow without spares gives 346.0 ps, and the rest in the tree that the builder made for the map version 2 netlist (`runs/019_release_1_3.rst`, section Clock trunk and tree).
- The ring tree's insertion at SS rose from 122.6 to 203.3 ps, with five buffer levels where release 1.1's had three. Its skew is 5.0 ps, and no limit binds its insertion.
- The release bars ran in the working checkout, on a layout with run 020's DEF and with run 021's record of the same figures, rather than in run 020's clean clone.
- The routed repair splits some shift hops with pairs of clock inverters used as data inverters, so the chains hold more inversions than flops (the scan check gives each chain's count). A pattern generator must take the inversions from the final netlist.
- The flow has no metal-only ECO step yet, and no change has been made from the spares. Four spare gates and one spare flop were resized by the tree builder and the repair, and the spare list gives them as they stand. The clusters of `result`, `arbiter` and `cdc` tap the root gate's enable, since those units have no gate of their own.
- The idle ratio rose from 1.76% to 1.96%. The spare flops stop with their units, so they add their leakage at idle, and the spares and the new tree were not measured apart.
- The DRC deck judges a sample of windows. The default draw of run 020 and seeds 2 to 7 judged 263 of the new base's 437 windows, with 85% of the signal wire, and every draw passed. Of the 174 windows never judged, 96 lie over the SRAMs, 23 in the channels between macros and 55 in the standard-cell area. They are unchecked.
- The testbench runs in the simulator and in Verilator, but only the Verilator runs are scripted. Two of the bench mutations (M11 and M12) were run in release 1.2 on the ring's unit bench alone, so `make bench-mutations` requires only that bench to catch them, although the top runs `passes`, `ring` and `resets` (M11) and seven runs (M12) fail on them too.

## Earlier releases

Each release is rebuilt from its own commit. A stage is redone only when its inputs' content changes, so a checkout of the commit followed by the command gives the same final DEF.

| Release | Commit | Command | Final DEF (sha256) | Runs and record |
|---|---|---|---|---|
| 1.0 | 5e9c32b | `make final` | 880bb9ba | runs 009 and 010, `runs/009_release_1_0.rst` |
| 1.1 | 16085a5 | `make final` | ab80b9fb | runs 012, 013, 015 and 017, `runs/012_release_1_1.rst` |
| 1.2 | 16085a5 | `make functional-eco` (on release 1.1's layout) | 6a1b954d | runs 016 and 018, `runs/014_release_1_2.rst` |

Release 1.2 made the change threshold as a functional ECO on release 1.1's routed database (picture `doc/layout_eco.png`): 339 cells from the netlist update, 119 dead cells removed, 87 hold and 5 slew buffers, no start cell moved or resized, and an abstract equal to release 1.1's. It passed the sign-off and the release bars with setup +39.8 ps at SS and hold +8.4 ps at FF. Its new cells took free sites, so it changed the base layers, and its six threshold runs stood outside the release bars' coverage and mutants. Release 1.1 recovered release 1.0's hold buffers (3,823 against 9,162) and signed off with setup +39.7 ps and hold +8.2 ps.

The known weaknesses of releases 1.1 and 1.2 that still hold:

- The solver is large. Synthesized alone it takes 35,048 cells against the plan's 9,000, which is why the block's count is half as much again as the first estimate, and the synthesis count of the frozen RTL is the planned size (run 011, `runs/011_solver_cells.rst`). A move of its working set into the scratch could recover at most 10,866 cells (design review, rows 19 to 23).
- The three mutants that survive the sign-off mutant run (91, 102 and 108) are proved equivalent on the cones of the lane and the bin fetch by `make proofs`, under assumptions that the specification states and that assertions bound into the engine confirm over the testbench's runs. Those assumptions are argued from the RTL, not proved at the engine level, and the equivalence checker gives no answer for the mutants on the whole block (`make proofs-ports`).
- The SRAMs have typical-only Liberty views, so every SRAM path, the SRAM clock schedule, the power and the drop are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine's SystemVerilog, one module per file |
| `model/` | The bit-exact reference model, an untimed SystemVerilog class |
| `tb/` | The self-checking top-level testbench and the SRAM simulation models |
| `tests/` | Unit benches and the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | Timing constraints of the modes `func` and `shift` |
| `flow/` | Layout scripts: setup, floorplan with the released pins, power grid, scan, spare cells, placement, clock tree, routing, the routed ECO (leaf balance and repair), finishing, the hand-off views and the spare list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | The block's sign-off configuration and its locked limits (open items, when there are any, stand in `signoff/pending`) |
| `doc/` | Specification, interface, solver arithmetic, testbench, design review and integration notes, and the layout pictures |
| `runs/` | The table of layout runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The repository needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is the project's sign-off and is not part of this repository. `build/` holds every product and is never committed.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups of the block, the flow through placement with the spare cells (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the sign-off command's early checks on the placed layout, the project's own floorplan, scan shift, SLVT and four-state reset checks with their self-tests, the DRC window summary's self-test, and the unit benches of the ring, the model, the lane and the solver.

`make signoff` builds every stage from the RTL to the GDS and the hand-off views, runs the project's own checks of the final layout (floorplan, clock tree at SS, TT and FF, scan shift, four-state reset, SLVT share and idle power), runs the checks of the views, and then the whole sign-off, in about 100 minutes on eight threads and four sign-off jobs. A miss in the view checks is printed, and make marks it "(ignored)", but it does not stop the sign-off, which reads the layout rather than the views. The stages are `make synth`, `floorplan`, `place` (with the spare cells), `cts`, `route`, `eco` (leaf balance of the clock tree and timing repair on the routed layout), `final` and `views`. A stage is rebuilt when the content of its inputs changes. `make views` puts the GDS, the LEF abstract, the Liberty timing views at SS and FF, the netlist, the SPEF, the spare list and the hand-off constraints of both modes at each corner into `build/ceq_engine/views/`, checks each of them against the block and compares the abstract with the released one. Other targets: `make picture`, `make picture-routed` (with the spare clusters framed), `make equivalence`, `make paths` (with `SIGNOFF_RUN=build/signoff/full` for hold on sign-off's parasitics too), `make drc-windows` (with `DRC_FOLDERS` naming the sign-off runs' `drc` folders), `make solver-cells`, `make bench-mutations` (the testbench against the threshold's mutations, about 20 minutes), `make proofs` (the surviving mutants on their cones, about 4 minutes) and `make proofs-ports`.
