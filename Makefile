# Ancona-CEQ engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := ceq_engine
THREADS ?= 8
BUILD ?= build/$(TOP)
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

# The layout is built and closed at the 1,250 MHz grade's core period; the 889 ps grade is signed off on the same
# database. The functional constraints read the period from the environment, and each stage that reads them
# takes this stamp among its inputs, so that a change of period rebuilds it.
export CORE_PERIOD := 800
GRADE_STAMP := $(BUILD)/core_period.txt

include tools/flow.mk

# Take the RTL list from design.json, else the package first and then the rest of rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
               (ls rtl/$(TOP)_pkg.sv rtl/ceq_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg.sv$$'))

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIVALENCE_DIR := $(BUILD)/equivalence

.DEFAULT_GOAL := all
include tools/backend.mk

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(GRADE_STAMP) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) $(GRADE_STAMP) tools/flow.mk flow/settings.tcl flow/libraries.tcl flow/setup.tcl \
                    flow/scan_swap.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOORPLAN_DIR)/floorplan.odb $(FUNC_SDC) $(GRADE_STAMP) tools/flow.mk flow/settings.tcl flow/libraries.tcl flow/setup.tcl \
                flow/clock_port.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place.tcl
EQUIVALENCE_INPUTS := $(SYNTH_INPUTS) $(SYNTH_DIR)/$(TOP).v $(PLACE_DIR)/place.v $(EQUIVALENCE_SCRIPT)
PICTURE_INPUTS := $(PLACE_DIR)/place.def tools/flow.mk flow/settings.tcl flow/libraries.tcl flow/picture.tcl

.PHONY: all synth floorplan place picture equivalence function early checks units ci final-checks proofs proofs-ports paths endpoints solver-cells drc-windows bench-mutations clean FORCE
all: place

# Each stage runs again when the sha256 of its inputs changes, whatever their dates
# The digest is written through a file of the shell's own, since make signoff's two sign-offs each remake the stamps.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs changed: $@"; fi
endef

# The stamp is written through a file of the shell's own, since make signoff's two sign-offs each remake it.
$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "core_period_ps $(CORE_PERIOD)" > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "core period changed: $(CORE_PERIOD) ps"; fi
$(SYNTH_DIR)/inputs.sha256: $(GRADE_STAMP) FORCE
	$(call content_stamp,$(SYNTH_INPUTS))
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(EQUIVALENCE_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call content_stamp,$(EQUIVALENCE_INPUTS))
$(PLACE_DIR)/picture.sha256: $(PLACE_DIR)/place.def FORCE
	$(call content_stamp,$(PICTURE_INPUTS))

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(words $(RTL_FILES)) files"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTHESIZE) $(TOP) $(SYNTH_DIR)/files.f $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^cells [0-9]+ slvt' $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(SYNTH_DIR)/$(TOP).v TOP=$(TOP) SDC=$(FUNC_SDC) OUT_DIR=$(FLOORPLAN_DIR) \
	  $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || \
	  { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(cell area|core held|pins placed|scan flops|macros placed|every)' $(FLOORPLAN_DIR)/floorplan.log

# Placement, chains stitched by location
place: $(PLACE_DIR)/place.odb
$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	IN_DB=$(FLOORPLAN_DIR)/floorplan.odb TOP=$(TOP) SDC=$(FUNC_SDC) OUT_DIR=$(PLACE_DIR) \
	  $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || \
	  { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(spares:|chain|every|placed cells|Design area|worst slack|tns)' $(PLACE_DIR)/place.log
$(PLACE_DIR)/place.def: $(PLACE_DIR)/place.odb

# Picture of the placed layout
picture: doc/layout_placed.png
doc/layout_placed.png: $(PLACE_DIR)/picture.sha256
	IN_DEF=$(PLACE_DIR)/place.def OUT_PNG=$(abspath $@) $(DRAW) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || \
	  { tail -30 $(PLACE_DIR)/picture.log; exit 1; }

# Equivalence of the placed, scan-stitched netlist with the RTL, passed only on exit 0
equivalence: $(EQUIVALENCE_DIR)/passed
$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(EQUIVALENCE) $(TOP) $(SYNTH_DIR) $(EQUIVALENCE_DIR)/run $(PLACE_DIR)/place.v > $(EQUIVALENCE_DIR)/equivalence.log 2>&1 || \
	  { tail -30 $(EQUIVALENCE_DIR)/equivalence.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log
	touch $@

# Sign-off groups that need only the sources
SIGNOFF := signoff run signoff/$(TOP).toml
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
function:
	$(SIGNOFF) --only $(FUNCTION_GROUPS) --out build/signoff/function

# The 1,250 MHz grade's design description: the block's, with the core clock at 800 ps, since sign-off runs every
# bench at the period of the description's first clock
GRADE_NAME := $(TOP)_1250
GRADE_DESCRIPTION := build/$(GRADE_NAME)/design.json
SIGNOFF_GRADE := signoff run signoff/$(GRADE_NAME).toml
GRADE_FUNCTION_GROUPS ?= design,bench
.PHONY: grade-description function-grade
grade-description: $(GRADE_DESCRIPTION)
$(GRADE_DESCRIPTION): design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; description = json.load(open("design.json")); clock = description["clocks"][0]; \
	  assert clock["port"] == "core_clk", clock; clock["period_ns"] = clock["target_ns"] = 0.8; \
	  json.dump(description, sys.stdout, indent=2)' > $@
function-grade: $(GRADE_DESCRIPTION)
	$(SIGNOFF_GRADE) --only $(GRADE_FUNCTION_GROUPS) --out build/signoff/function_grade

# Idle and full-load power of the final layout at each grade's core period, each in a folder of its own
# The self-test runs at the 800 ps grade's period.
POWER_CHECK = tests/power/run.sh $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef
.PHONY: power-889 power-800 power-selftest grade-checks signoff-grade signoff-grade-run
power-889 power-800: power-%: $(FINAL_DIR)/$(TOP).gds
	CORE_PERIOD=$* POWER_BUILD=$(BUILD)/power_$* $(POWER_CHECK)
power-selftest: $(FINAL_DIR)/$(TOP).gds
	CORE_PERIOD=800 POWER_BUILD=$(BUILD)/power_selftest tests/power/run.sh --selftest \
	  $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef

# The 1,250 MHz grade's own checks that depend on the core period
# The clock check's arrivals, skew and insertion do not. They were equal at 889 and at 800 ps at SS, TT and FF, so the
# block's final checks run it once for both grades. Sign-off measures clock-path slew in each configuration.
grade-checks: power-800 power-selftest

# Sign-off of the 1,250 MHz grade on the block's layout, after its own checks and its view checks, as signoff-block
# signs off the 889 ps grade
GRADE_SIGNOFF_DIR ?= build/signoff/full_1250
signoff-grade: grade-checks $(FINAL_DIR)/$(TOP).gds $(VIEW_FILES) $(GRADE_DESCRIPTION)
	+$(call make_every,view-checks-$(GRADE_NAME) signoff-grade-run)
signoff-grade-run: $(GRADE_DESCRIPTION)
	$(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_DIR)

# Sign-off's early checks of the constraints and taps on the placed layout
early: $(PLACE_DIR)/place.def
	$(SIGNOFF) --early $(PLACE_DIR)/place.def --out build/signoff/early

# The project's own checks of the placed design
checks: $(PLACE_DIR)/place.def
	tests/floorplan/run.sh $(PLACE_DIR)/place.def
	tests/floorplan/run.sh --selftest
	tests/scan/run.sh $(PLACE_DIR)/place.v $(PLACE_DIR)/place.log
	tests/scan/run.sh --selftest $(PLACE_DIR)/place.v $(PLACE_DIR)/place.log
	python3 flow/check_vt_share.py $(SYNTH_DIR)/$(TOP).v $(PLACE_DIR)/place.v
	tests/vt_share/run.sh --selftest
	tools/reset_xsim.sh
	tools/reset_xsim.sh --netlist $(SYNTH_DIR)/$(TOP).v
	tools/reset_xsim.sh --selftest
	tests/reset_paths/run.sh --selftest
	tests/reset_paths/run.sh $(SYNTH_DIR)/$(TOP).v
	tests/drc_windows/run.sh

# Reset paths of the synthesized netlist, after the self-test on a planted synchronizer that clears its output at once
.PHONY: reset-paths
reset-paths: $(SYNTH_DIR)/$(TOP).v
	tests/reset_paths/run.sh --selftest
	tests/reset_paths/run.sh $(SYNTH_DIR)/$(TOP).v

# Proofs of the surviving mutants on their cones, and checks of the proofs' assumptions in the engine,
# each after the self-test that a planted fault is found
proofs:
	tests/mutants/run.sh --selftest
	tests/mutants/run.sh
	tests/mutants/environment.sh --selftest
	tests/mutants/environment.sh

# The same mutants at the block's ports with the equivalence checker, which gives no answer within its budget
# The checks take up to an hour, so they stay out of CI.
proofs-ports:
	THREADS=4 tools/prove_mutants.sh --selftest
	THREADS=4 tools/prove_mutants.sh

# The testbench's runs against RTL mutations of the change threshold and of the no-progress stop, each seen failing
# in the runs that must catch it, after the self-test that a mutation which changes nothing is reported as uncaught
bench-mutations:
	tests/bench_mutations/run.sh --selftest
	tests/bench_mutations/run.sh
	tests/bench_mutations/run.sh --selftest --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop
	tests/bench_mutations/run.sh --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop

# Unit benches
units:
	tests/ring/run.sh
	tests/model/run.sh
	tests/lane/run.sh
	$(MAKE) -f tests/solver/solver.mk solver-bench

# Everything that CI runs, with the bench at the 1,250 MHz grade's period
ci:
	$(MAKE) function
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) units
	$(MAKE) function-grade

# The project's own checks of the final layout, run ahead of the sign-off command
SCAN_RECORD ?= $(CTS_DIR)/cts.log
FLOORPLAN_RECORD ?= $(FLOORPLAN_DIR)/floorplan.def
signoff-block: final-checks
final-checks: $(FINAL_DIR)/$(TOP).gds
	tests/floorplan/run.sh $(FINAL_DIR)/$(TOP).def $(FLOORPLAN_RECORD)
	tests/clocks/run.sh $(FINAL_DIR)
	tests/scan/run.sh $(FINAL_DIR)/$(TOP).v $(SCAN_RECORD)
	tools/reset_xsim.sh --netlist $(FINAL_DIR)/$(TOP).v
	CHECKS_DIR=$(BUILD)/final_checks tests/reset_paths/run.sh $(FINAL_DIR)/$(TOP).v
	python3 flow/check_vt_share.py $(FINAL_DIR)/$(TOP).v
	$(MAKE) --no-print-directory power-889

# Record of the worst paths, the SRAM paths, the hold buffers and the clock insertion of the final layout,
# and with SIGNOFF_RUN (a sign-off run's folder on the same layout) the hold at FF on both parasitics
SIGNOFF_RUN ?=
paths: $(FINAL_DIR)/$(TOP).gds
	tests/paths/run.sh $(FINAL_DIR) $(BUILD)/paths $(SIGNOFF_RUN)
	tests/paths/run.sh --selftest $(FINAL_DIR) $(BUILD)/paths_selftest $(SIGNOFF_RUN)

# Setup endpoints at SS on the placed layout below ENDPOINT_SLACK (ps), by unit and by cause, and each one's worst path
ENDPOINT_SLACK ?= 0
endpoints: $(PLACE_DIR)/place.odb
	@mkdir -p $(BUILD)/endpoints
	IN_DB=$< CLOCK_TREE_BUILT=0 SDC=$(FUNC_SDC) SLACK_MAX_PS=$(ENDPOINT_SLACK) OUT_JSON=$(BUILD)/endpoints/place.json \
	  $(LAYOUT) flow/report_endpoints.tcl > $(BUILD)/endpoints/place.log 2>&1 || \
	  { tail -20 $(BUILD)/endpoints/place.log; exit 1; }
	@grep -E '^endpoints:' $(BUILD)/endpoints/place.log
	python3 flow/endpoint_causes.py $(BUILD)/endpoints/place.json --below-ps $(ENDPOINT_SLACK) --tsv $(BUILD)/endpoints/place.tsv \
	  | tee $(BUILD)/endpoints/place.txt

clean:
	rm -rf $(BUILD)

# The solver alone, flat and with its datapaths, root units and loader kept apart, and its cells by function
SOLVER_CELLS_DIR := build/solver_cells
SOLVER_KEPT := ceq_solver_datapath,ceq_solver_root,ceq_solver_loader
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SOLVER_LIBERTY := $(foreach flavour,LVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                    $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                    $(foreach group,AO OA SIMPLE,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
                  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
solver-cells:
	@mkdir -p $(SOLVER_CELLS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SOLVER_CELLS_DIR)/files.f
	$(SYNTHESIZE_UNIT) ceq_solver $(SOLVER_CELLS_DIR)/files.f $(FUNC_SDC) clk rst_n $(SOLVER_CELLS_DIR)/flat $(THREADS) none \
	  > $(SOLVER_CELLS_DIR)/flat.log 2>&1 || { tail -30 $(SOLVER_CELLS_DIR)/flat.log; exit 1; }
	@grep -E '^cells [0-9]+ registers' $(SOLVER_CELLS_DIR)/flat.log
	$(SYNTHESIZE_UNIT) ceq_solver $(SOLVER_CELLS_DIR)/files.f $(FUNC_SDC) clk rst_n $(SOLVER_CELLS_DIR)/kept $(THREADS) $(SOLVER_KEPT) \
	  > $(SOLVER_CELLS_DIR)/kept.log 2>&1 || { tail -30 $(SOLVER_CELLS_DIR)/kept.log; exit 1; }
	@grep -E '^cells [0-9]+ registers' $(SOLVER_CELLS_DIR)/kept.log
	python3 flow/attribute_cells.py $(SOLVER_CELLS_DIR)/kept/ceq_solver_flat.v --liberty $(SOLVER_LIBERTY) --complete \
	  --cells $(SOLVER_CELLS_DIR)/cells.tsv | tee $(SOLVER_CELLS_DIR)/attribution.txt

# Where the sign-off DRC draws judged the die, and where they did not, over the folders in DRC_FOLDERS,
# with DRC_START (the DEF that an ECO started from) which of them hold the cells that the ECO added, and with
# DRC_CHANGED_NETS (a metal-only ECO's list of touched nets) which of them hold those nets' wires
DRC_FOLDERS ?= $(SIGNOFF_DIR)/drc
DRC_START ?=
DRC_CHANGED_NETS ?=
drc-windows: $(FINAL_DIR)/$(TOP).def
	python3 flow/drc_windows.py --def $(FINAL_DIR)/$(TOP).def \
	  --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeregfile_64x64.lef \
	  --out $(BUILD)/drc_windows $(if $(DRC_START),--start-def $(DRC_START)) \
	  $(if $(DRC_CHANGED_NETS),--changed-nets $(DRC_CHANGED_NETS)) $(DRC_FOLDERS)

# Sign-off of both speed grades on the final layout, each after its own checks and its view checks
# Two sign-offs at a time at most, since four at once ran the machine out of memory in release 1.4.
signoff:
	+$(MAKE) --no-print-directory -k -j2 signoff-block signoff-grade

# Metal-only ECO on the final layout, made from its spare cells alone.
# EDITS names the change, written as point edits on the final netlist with the step's gate, flop and gate_enable
# procedures. The GDS is made by the block's rule with BUILD set to the ECO's folder, which must then not see the
# rules below.
METAL_ECO_BUILD := build/metal_eco
METAL_ECO_DIR := $(METAL_ECO_BUILD)/final
METAL_ECO_INPUTS = $(FINAL_DIR)/$(TOP).odb $(EDITS) $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/metal_eco.tcl flow/rerouted_nets.py flow/gds.py
METAL_ECO_MADE := $(foreach suffix,def odb v spef,-o $(METAL_ECO_DIR)/$(TOP).$(suffix))
METAL_ECO_NEEDS_EDITS := the metal-only ECO needs its edit list, as in make metal-eco EDITS=<file of point edits>

.PHONY: signoff metal-eco metal-eco-selftest metal-eco-paths masks masks-selftest
ifneq ($(BUILD),$(METAL_ECO_BUILD))
ifneq ($(filter metal-eco metal-eco-paths masks,$(MAKECMDGOALS)),)
ifeq ($(EDITS),)
$(error $(METAL_ECO_NEEDS_EDITS))
endif
endif
$(METAL_ECO_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).gds FORCE
	$(if $(EDITS),,$(error $(METAL_ECO_NEEDS_EDITS)))
	$(call content_stamp,$(METAL_ECO_INPUTS))

# Map the edits onto the nearest free spares, route the touched nets again, then write the GDS
metal-eco: $(METAL_ECO_DIR)/$(TOP).gds
$(METAL_ECO_DIR)/$(TOP).def: $(METAL_ECO_DIR)/inputs.sha256
	rm -f $(METAL_ECO_DIR)/$(TOP).gds
	IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) OUT_DIR=$(METAL_ECO_DIR) TOP=$(TOP) EDITS=$(EDITS) \
	  $(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 || \
	  { tail -30 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }
	@grep -E '^(metal eco|placed spares|antenna)' $(METAL_ECO_DIR)/metal_eco.log
	python3 flow/rerouted_nets.py --start $(FINAL_DIR)/$(TOP).def --final $@ --touched $(METAL_ECO_DIR)/changed_nets.txt \
	  --out $(METAL_ECO_DIR)/rerouted_nets.txt
$(METAL_ECO_DIR)/$(TOP).odb $(METAL_ECO_DIR)/$(TOP).v $(METAL_ECO_DIR)/$(TOP).spef $(METAL_ECO_DIR)/used_spares.csv \
  $(METAL_ECO_DIR)/changed_nets.txt: $(METAL_ECO_DIR)/$(TOP).def
$(METAL_ECO_DIR)/$(TOP).gds: $(METAL_ECO_DIR)/$(TOP).def
	$(MAKE) --no-print-directory BUILD=$(METAL_ECO_BUILD) FINAL_DIR=$(METAL_ECO_DIR) $(METAL_ECO_MADE) $@

# The mapping must stop and name the gate when a region runs out of spares: thirty majority stages asked for
# within 40 um of the sequencer's gate, more than its region holds
metal-eco-selftest: $(FINAL_DIR)/$(TOP).odb
	@mkdir -p $(METAL_ECO_BUILD)/selftest
	@if IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) OUT_DIR=$(METAL_ECO_BUILD)/selftest TOP=$(TOP) \
	  EDITS=tests/cases/metal_eco/too_many_gates.tcl STOP_AFTER_MAPPING=1 SPARE_REACH_UM=40 \
	  $(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_BUILD)/selftest/metal_eco.log 2>&1; then \
	  echo "selftest: FAIL, the mapping passed an edit list beyond the region's spares"; exit 1; fi
	@grep -m 1 -E 'no free [A-Z0-9]+ spare within .* for gate too_many_[0-9]+' $(METAL_ECO_BUILD)/selftest/metal_eco.log || \
	  { tail -5 $(METAL_ECO_BUILD)/selftest/metal_eco.log; echo "selftest: FAIL, the mapping stopped without naming a gate"; exit 1; }
	@echo "selftest: PASS, the mapping stopped and named the gate"

# Worst paths through the ECO's touched nets, setup at SS and hold at FF, each corner in a session of its own
metal-eco-paths: $(METAL_ECO_DIR)/$(TOP).gds
	@for corner in ss ff; do \
	  CLOCK_CORNER=$$corner FINAL_DEF=$(METAL_ECO_DIR)/$(TOP).def FINAL_SPEF=$(METAL_ECO_DIR)/$(TOP).spef SDC=$(FUNC_SDC) \
	    CHANGED_NETS=$(METAL_ECO_DIR)/changed_nets.txt THREADS=$(THREADS) $(DRAW) flow/report_changed_paths.tcl \
	    > $(METAL_ECO_BUILD)/changed_paths_$$corner.txt 2>&1 || { tail -20 $(METAL_ECO_BUILD)/changed_paths_$$corner.txt; exit 1; }; \
	  grep -E '^changed paths: (setup|hold|worst)' $(METAL_ECO_BUILD)/changed_paths_$$corner.txt; \
	done

# Mask list of the ECO against the layout that it started from, failing on a layer below M1 or on V7, M8, V8 or M9.
# The table is written aside first and kept for reading after a failure.
masks: $(METAL_ECO_BUILD)/masks.txt
$(METAL_ECO_BUILD)/masks.txt: $(METAL_ECO_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).gds flow/mask_list.py tests/masks/run.sh
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) THREADS=4 tests/masks/run.sh $< $(FINAL_DIR)/$(TOP).gds $(METAL_ECO_BUILD)/masks.out
	mv $(METAL_ECO_BUILD)/masks.out $@

# Damaged copies of the final GDS: M8, gate and a new base layer must fail, M3 must pass
masks-selftest: $(FINAL_DIR)/$(TOP).gds
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) THREADS=4 MASK_WORK=$(METAL_ECO_BUILD)/masks_selftest tests/masks/run.sh --selftest $<
endif
