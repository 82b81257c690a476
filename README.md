# Ancona-CEQ engine

`ceq_engine` is the decision-directed channel re-estimation and equalization engine of a 4x4 MIMO OFDM vector signal analyzer, built as one hard macro on ASAP7. It takes a tone group of 16 subcarriers by up to 64 symbols from four antennas on a 128-bit AXI4-Stream, equalizes and slices every subcarrier-symbol vector in three parallel lanes, re-estimates the channel from its own decisions by Cholesky factorization in 18-bit block floating point, and repeats until no decision changes or a pass limit of up to eight is reached. Equalized symbols, decisions, channel estimates and pass status leave on a 256-bit AXI4-Stream. A register ring on its own clock sets the slicers and reads back the outcome.

<img src="doc/layout_meco.png" alt="Routed layout of release 1.4, with the 110 spare cells that it uses filled in yellow and the pins of its 176 touched nets outlined in orange" width="320">

## Release 1.4

Release 1.4 adds register map version 3 to release 1.3: `STOP` at address 0x03, whose bit 0 enables a second stop rule that ends a group after pass p (p at least 2) when the change count of pass p is at least that of pass p-1. It is a metal-only ECO on release 1.3's routed database, made from release 1.3's spare cells: no cell is added, removed, moved or resized, the fill and every base layer are release 1.3's, and so are the power layers V7 to M9, the outline, the pins, the clock tree and the LEF abstract. With `STOP` at 0 the engine behaves exactly as release 1.3. The layout (final DEF sha256 5321efc5) is built by `make metal-eco` from commit 1dcbf78, on release 1.3's final DEF d9d7dc20, which the same command first builds from `rtl/`.

Run 023, a clean clone of commit 1dcbf78, ran `make signoff` with `--record`, which builds both layouts, runs the project's own checks and the view checks of each, and signs off `ceq_engine` and `ceq_engine_meco` side by side: every own check and every view check passed on both layouts, and the block's sign-off gave **SIGNOFF PASS** for `ceq_engine` (28 groups, with the record written and equal to release 1.3's; the whole `make signoff` took 152 minutes). The ECO's sign-off in that run was killed by the kernel for lack of memory while four sign-offs ran at once (below). Run 024 ran the release bars for `ceq_engine_meco` (`--release`), a whole sign-off run, in the same clone on the same layout, against the record that run 025 had written there with `--record` over the ECO's figure groups: **SIGNOFF PASS** for `ceq_engine_meco` (30 groups, the record compared, 18 of 18, and nothing open, in 155 minutes). Run 026, a second try of the ECO's whole sign-off with `--record` in the clone, was stopped unfinished, first for memory and then for time (below). Run 027 covers the runs on the way in the working checkout on the same layout, among them the DRC draws with seeds 2 to 7. The record is `runs/023_release_1_4.rst`, and the figures below are from run 024 unless the source says otherwise.

| Target | Limit | Release 1.4 (run 024) | Release 1.3 (run 020) | Source |
|---|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0; 110 spare cells used, 13 cells left dead | (base) | sign-off frozen group and goals |
| Base layers, fill, V7 to M9 | unchanged | unchanged; M2 to M7 and V1 to V6 differ, M1 and every layer below it equal | (base) | sign-off frozen group; `make masks` |
| Core clock, setup at SS with 5% OCV | 889 ps, at +49.5 ps or the loss traced, never below +39.8 ps | +48.9 ps (TT +170.2, FF +220.2); the 0.6 ps traced to a rerouted reset net beside a lane clock net | +49.5 ps | sign-off slack group |
| Hold, both modes | at +11.4 ps or the loss traced, never below +8.4 ps | +11.4 ps at FF (SS +24.8, TT +17.0) | +11.4 ps | sign-off slack group |
| Paths through the changed nets | none | setup at SS +144.3 ps at worst (the comparison chain +155.5 ps), hold at FF +20.7 ps at worst | none | `make meco-paths`, flow parasitics |
| Scan shift at 100 MHz, setup | 10 ns | +6,221.8 ps at SS | +6,255.5 ps | sign-off slack group, mode `shift` |
| Core clock insertion, skew | 30 ps skew at each corner | 360.0 ps, 25.5 ps at SS (TT 265.4, 22.0; FF 212.8, 26.8) | 359.9 ps, 25.2 ps | own clock check |
| `lane_cycles_per_vector` with `STOP` at 0 | at most 16.16 | 16.024 | 16.024 | sign-off bench, `workload` |
| Wait for the comparison with `STOP` at 1 | none | 32 cycles (two rounds) a pass from pass 3 on | none | sign-off bench, `passes` (`stop_wait`) |
| Beats lost under random ready | 0 | 0 | 0 | sign-off bench |
| Outline and abstract | 41,590 um2, abstract equal to release 1.3's | 41,585 um2, LEF equal to release 1.3's by digest | 41,585 um2 | sign-off goals group; `make meco-views` |
| Core chains | spread at most 1 | 1,051 or 1,052 flops, chain 15 297, as release 1.3 | same | own floorplan and scan shift checks |
| Router and DRC violations | 0 | 0 and 0 (seven draws judged 263 of 437 windows, 45 of the 61 that hold a changed net) | 0 and 0 | sign-off routing and drc groups; `make drc-windows` |
| Static IR drop | 3% per rail | VDD 2.08% | 2.08% | sign-off ir group (SRAMs' typical-only views: estimates) |
| Power on the workload at TT | none | 54.01 mW | 54.04 mW | sign-off power group |
| Wire | none | 577,956 um (+3,001 um) | 574,955 um | sign-off routing group |
| Coverage and mutants at the release bars | 90%; 85%, 70% | 99.0%, 97.4%; 96.7% (survivor 18, below), 85% | 99.0%, 97.2%; 100%, 85% | sign-off coverage and mutants groups, run 024 |

What changed from release 1.3:

- The RTL, model, testbench and unit bench changes are `eco/stop.patch`, which make applies to a copy of the sources in `build/ceq_engine_meco/source`. `rtl/`, `model/` and `tb/` stay at release 1.3 and equal the locked copies, so make still rebuilds that base. The core's copy of `STOP`, the previous pass's count and the flag `no_progress` are registers of their own, the count is compared once when a pass has been compared, and the three tests of the stop rule read the flag through the threshold, which the flag opens to all ones (review findings 34 to 36). The specification's section Release 1.4 and the interface give the rule, its 32-cycle wait and the register.
- The testbench keeps its twelve runs (15.2 s of processor time in `make meco-units`) with seven new phases in `passes`, `ring`, `resets` and `backpressure`. `make bench-mutations` adds thirteen mutations of the change, each seen failing where its phases run (S12 and S13 only in the ring unit bench, as `doc/testbench.rst` says).
- `make metal-eco` makes the change as point edits on release 1.3's netlist (`flow/stop_edits.tcl`): nets found by walking from the registers that they feed, each gate on the nearest free spare of its function, and a stop that names the gate when none is within reach (`make metal-eco-selftest`). It uses 110 spare cells (17 flops, 6 clock gates, 87 gates), mostly in the sequencer's and crossing's clusters, and routes the 176 touched nets again with twice the spacing. It reports the used spares, the spares left by unit and clock, and the nets rerouted (89 touched, 87 new and 246 neighbours that the router moved). The resynthesized patch is the equivalence reference only (finding 37).
- `make masks` lists the layers that differ from release 1.3's GDS and fails on a layer below M1 or on V7 to M9. The spare list of the views marks the used spares, and the picture above shows them.
- From release 1.3's review: `make signoff` runs every view check and the sign-off and fails at the end if any missed. The SS view's hold miss at `m_res_tready` is mended at its cause: the layout tool timed two inputs of one gate that carry a net and its inverse as switching together, and the views now time each input on its own (33.5 ps against the block's 34.1 ps). The sign-off's clock spread of 31.5 ps in release 1.3 is its FF figure; at SS it gave 26.8 ps, against the own check's 25.2 ps, on its own parasitics (the record of release 1.3 is corrected).

Open items and weaknesses of release 1.4:

- Nothing stands in an open list.
- The sign-off mutant run of the release bars left one new survivor, 18: in the core's copy of `STOP` the transfer's `finish` inverted, so that the copy follows the ring's snapshot at every edge but the transfer's last. It differs only while a configuration transfer is in progress or after a core reset before the next transfer, and the sequencer reads the copy only while a group runs, when no transfer can be in progress (ingest requests the next group's configuration only after the running group's final status beat). So the mutant cannot be seen at the ports. That is argued from the RTL and was checked by a probe over the twelve runs (the two copies never differed in the 2,031,467 cycles with a group running), not proved. The ring unit bench catches it at the crossing's own ports (bench mutation S13, 4 of 15 items fail). The mutants figure of all modules is therefore 96.7% (29 of 30), against release 1.3's 100%, above the bar of 85%.
- Setup at SS is 0.6 ps under release 1.3's. The worst path is release 1.3's (lane 0's descriptor into the accumulator's Gram sweep), and its launch clock is 0.49 ps later, because the core reset net that the ECO gave a new load to was routed again beside lane 0's clock net (`clknet_2_2__f__016919_`, 20.49 to 20.97 fF). Hold at FF is release 1.3's.
- The ECO's sign-off in run 023 was killed by the kernel's out-of-memory killer while four sign-off runs (the block's and the ECO's records, the ECO's release bars and its figure record) ran at once. The ECO's sign-off in the clean clone is therefore run 024, the release bars, which passed every group, and its record is run 025's, taken with `--record` over the figure groups (bench, size, layout, routing, power, slack, constraints) on the same layout in the same clone before run 024 compared it. `make signoff` itself did not end with success in run 023, because of the killed run. Run 026 tried the ECO's whole sign-off with `--record` again in the clone: a first start beside runs 023 and 024 was stopped by hand when memory ran low, and a second, at two jobs, was stopped after 1 hour 45 minutes in the gate-level simulations, since it would not have ended within the session; every group that it finished (26 of 31) passed.
- In run 023 the block's idle power check and the ECO's own checks shared their scratch folders, and the ECO's clock check was held by hand for four minutes until the block's power check had ended. Commit f1af348, after the run, gives the ECO's checks folders of their own.
- DRC: the deck judges a sample of 88 windows a draw. Run 024's draw and seeds 2 to 7 (run 027) judged 263 of the 437 windows, the same windows as release 1.3's seven draws, and 45 of the 61 windows that hold a touched net's wires. Every draw passed. The 16 windows of touched nets left unjudged lie beside the sequencer and the crossings (columns 12 to 18, rows 5 to 13), along the ring's east edge and at the top right corner, where `INFO`'s bit 16 is; the record lists them. They are unchecked.
- The router moved 246 neighbouring nets, four clock leaf nets of the core tree among them. The clock tree's cells, places and sinks are unchanged (frozen group) and the own clock check passes at every corner, but the ECO's nets keep twice the spacing because a first route without it delayed 156 clock pins by 11 ps through coupling.
- The routed repair of release 1.3 left seven clock inverters (four CKINVDCx20, three CKINVDCx16) on data nets of the base: one on a scan shift hop in lane 0, one on a register hop in the solver's loader, and five on the synchronized reset, the sequencer's mode decode, 81 clock-gate enables and carry inputs. A metal-only release cannot resize, swap or remove them, so only the next base can keep them out of the data repairs.
- The bench cannot see `pass_done` from the ports, so the phase that ends passes under stalls with the rule on relies on random and bursty ready rather than forcing a stall at a pass's end (finding 36). No bench mutation splits the previous count over two clock branches.
- Release 1.3's weaknesses that a metal-only change cannot touch still hold: the core insertion at SS over release 1.0's, the ring tree's insertion, the idle ratio, and the carried weaknesses of releases 1.1 and 1.2 (below).

## Release 1.3, the base

Release 1.3 is a new base, built from RTL, whose sources carry register map version 2 (the change threshold of release 1.2) and whose layout holds spare cells spread by unit, so that the next change can be made on the metal and via layers alone. It also restores the core clock trunk. The function, the ports, the outline, the pins and every target are release 1.2's, and the LEF abstract equals release 1.2's byte for byte. The layout (final DEF sha256 d9d7dc20) is built from commit 9db3662 by `make final`.

Run 020, a clean clone of commit 9db3662, ran `make signoff` with `--record`: make built every stage from the RTL, wrote and checked the hand-off views, ran the project's own checks of the final layout, all of which passed, and the checks of the views, of which one missed (below), and then the whole sign-off: **SIGNOFF PASS** for `ceq_engine`, 28 groups, with the record written, in 102 minutes. Run 022 ran the release bars (`--release`) on the same layout (final DEF d9d7dc20, in the working checkout at commit bcc90c4, whose layout and sign-off inputs are those of 9db3662): **SIGNOFF PASS**, 29 groups, the record compared (17 of 17) and nothing open, in 86 minutes. Runs 019 and 021 were runs on the way: run 019, group runs and two clean clones that stopped, found the faults that the commits up to 9db3662 mended (the spare tie's name, a ring spare gate that did not open in reset, the pins and RVT layers in the abstract, the clock skew at SS, the SS view's miss and the chain tracers), and run 021 recorded the figure groups on the release layout so that the release bars could start beside run 020. The record of the release is `runs/019_release_1_3.rst`, and the figures below are from run 020 unless the source says otherwise.

| Target | Limit | Release 1.3 (run 020) | Release 1.2 (run 016) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 889 ps | +49.5 ps slack (TT +169.2, FF +220.6) | +39.8 ps | sign-off slack group |
| Hold, both modes | 0 ps or more | +11.4 ps at FF (SS +24.8, TT +17.0) | +8.4 ps | sign-off slack group |
| Scan shift at 100 MHz, setup | 10 ns | +6,255.5 ps at SS | +6,125.3 ps | sign-off slack group, mode `shift` |
| Core clock insertion, skew | about 300 ps, 30 ps at each corner; insertion at SS at or below release 1.0's 333.6 ps or the difference traced | 359.9 ps, 25.2 ps at SS (TT 265.3, 22.7; FF 212.7, 27.3); trunk 80.1 ps; sign-off 362.9 ps, 26.8 ps at SS (31.5 ps at FF) | 345.4 ps, 24.9 ps; trunk 96.5 ps | own clock check; `make paths`; sign-off clocks group |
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
- The SS timing view missed the project's view check by 0.4 ps: with driven ports it gave `m_res_tready` 28.7 ps of hold slack where the flat block has 34.1 ps, against the check's 5 ps. Release 1.4 found the cause (the layout tool timed two inputs of one gate that carry a net and its inverse as switching together) and writes the views with each input timed on its own.
- The core insertion at SS is 359.9 ps, over release 1.0's 333.6 ps. The trunk is restored (80.1 ps from the pin to the root gate, against 96.5 ps in release 1.1 and 82.2 ps in release 1.0), and the 26.3 ps lie below the root gate: 13.9 ps from the spare sinks, as the same flow without spares gives 346.0 ps, and the rest in the tree that the builder made for the map version 2 netlist (`runs/019_release_1_3.rst`, section Clock trunk and tree).
- The ring tree's insertion at SS rose from 122.6 to 203.3 ps, with five buffer levels where release 1.1's had three. Its skew is 5.0 ps, and no limit binds its insertion.
- The release bars ran in the working checkout, on a layout with run 020's DEF and with run 021's record of the same figures, rather than in run 020's clean clone.
- The routed repair splits some shift hops with pairs of clock inverters used as data inverters, so the chains hold more inversions than flops (the scan check gives each chain's count). A pattern generator must take the inversions from the final netlist.
- Release 1.3 made no change from the spares; release 1.4 is the first. Four spare gates and one spare flop were resized by the tree builder and the repair, and the spare list gives them as they stand. The clusters of `result`, `arbiter` and `cdc` tap the root gate's enable, since those units have no gate of their own.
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
| 1.3 | 9db3662 | `make final` | d9d7dc20 | runs 019 to 022, `runs/019_release_1_3.rst` |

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
