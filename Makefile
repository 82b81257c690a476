# Ancona-CEQ engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := ceq_engine
THREADS ?= 8
BUILD ?= build/$(TOP)
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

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

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) tools/flow.mk flow/settings.tcl flow/setup.tcl \
                    flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOORPLAN_DIR)/floorplan.odb $(FUNC_SDC) tools/flow.mk flow/settings.tcl flow/setup.tcl \
                flow/scan_stitch.tcl flow/place.tcl
EQUIVALENCE_INPUTS := $(SYNTH_INPUTS) $(SYNTH_DIR)/$(TOP).v $(PLACE_DIR)/place.v $(EQUIVALENCE_SCRIPT)
PICTURE_INPUTS := $(PLACE_DIR)/place.def tools/flow.mk flow/settings.tcl flow/picture.tcl

.PHONY: all synth floorplan place picture equivalence function early checks units ci final-checks proofs proofs-ports paths solver-cells drc-windows clean FORCE
.PHONY: eco-source eco-synth functional-eco functional-eco-selftest eco-paths eco-picture eco-views eco-checks eco-signoff eco-units eco-function
all: place

# Each stage runs again when the sha256 of its inputs changes, whatever their dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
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
	@grep -E '^(cell area|scan flops|macros placed|every)' $(FLOORPLAN_DIR)/floorplan.log

# Placement, chains stitched by location
place: $(PLACE_DIR)/place.odb
$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	IN_DB=$(FLOORPLAN_DIR)/floorplan.odb TOP=$(TOP) SDC=$(FUNC_SDC) OUT_DIR=$(PLACE_DIR) \
	  $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || \
	  { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(chain|every|placed cells|Design area|worst slack|tns)' $(PLACE_DIR)/place.log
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
	tests/drc_windows/run.sh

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

# Unit benches
units:
	tests/ring/run.sh
	tests/model/run.sh
	tests/lane/run.sh
	$(MAKE) -f tests/solver/solver.mk solver-bench

# Everything that CI runs
ci:
	$(MAKE) function
	$(MAKE) eco-function ECO_FUNCTION_GROUPS=lock,design,bench
	$(MAKE) eco-units
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) units

# The project's own checks of the final layout, run ahead of the sign-off command
SCAN_RECORD ?= $(CTS_DIR)/cts.log
FLOORPLAN_RECORD ?= $(FLOORPLAN_DIR)/floorplan.def
signoff: final-checks
final-checks: $(FINAL_DIR)/$(TOP).gds
	tests/floorplan/run.sh $(FINAL_DIR)/$(TOP).def $(FLOORPLAN_RECORD)
	tests/clocks/run.sh $(FINAL_DIR)
	tests/scan/run.sh $(FINAL_DIR)/$(TOP).v $(SCAN_RECORD)
	tools/reset_xsim.sh --netlist $(FINAL_DIR)/$(TOP).v
	python3 flow/check_vt_share.py $(FINAL_DIR)/$(TOP).v
	tests/power/run.sh $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef

# Record of the worst paths, the SRAM paths, the hold buffers and the clock insertion of the final layout,
# and with SIGNOFF_RUN (a sign-off run's folder on the same layout) the hold at FF on both parasitics
SIGNOFF_RUN ?=
paths: $(FINAL_DIR)/$(TOP).gds
	tests/paths/run.sh $(FINAL_DIR) $(BUILD)/paths $(SIGNOFF_RUN)
	tests/paths/run.sh --selftest $(FINAL_DIR) $(BUILD)/paths_selftest $(SIGNOFF_RUN)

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
# and with DRC_START (the DEF that an ECO started from) which of them hold the cells that the ECO added
DRC_FOLDERS ?= $(SIGNOFF_DIR)/drc
DRC_START ?=
drc-windows: $(FINAL_DIR)/$(TOP).def
	python3 flow/drc_windows.py --def $(FINAL_DIR)/$(TOP).def \
	  --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeregfile_64x64.lef \
	  --out $(BUILD)/drc_windows $(if $(DRC_START),--start-def $(DRC_START)) $(DRC_FOLDERS)

# Release 1.2: the change threshold, made as a functional ECO on release 1.1's layout.
# The ECO's views and checks run the block's rules again with BUILD set to the ECO's folder, which
# must then not see the rules below.
# The patch applies to a copy of the RTL, model, testbench and ring unit bench, so that the frozen
# sources still rebuild release 1.1.
ECO_NAME := $(TOP)_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_PATCH := eco/threshold.patch
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_SOURCE_INPUTS := $(ECO_PATCH) design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/macros/*.sv tests/ring/* tests/model/*))
ECO_SYNTH_INPUTS = $(ECO_BUILD)/design.json $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
FUNCTIONAL_ECO_INPUTS = $(ECO_SYNTH_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).v $(FUNC_SDC) $(BACKEND_SCRIPTS) \
             flow/eco_target.py flow/functional_eco.tcl
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null)
# The ECO's layout files are made by the ECO, so the block's rules must not remake them
ECO_MADE := $(foreach suffix,def odb v spef,-o $(ECO_FINAL_DIR)/$(TOP).$(suffix))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SCAN_RECORD=$(ECO_FINAL_DIR)/functional_eco.log \
           FLOORPLAN_RECORD=$(FLOORPLAN_DIR)/floorplan.def $(ECO_MADE)

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCE_INPUTS))
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_BUILD)/design.json FORCE
	$(call content_stamp,$(ECO_SYNTH_INPUTS))
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds FORCE
	$(call content_stamp,$(FUNCTIONAL_ECO_INPUTS))

# Copy of the sources, with the unit benches of the ring and the model, and the patch applied, and its design description with paths into the copy
eco-source: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp -r tests/ring tests/model $(ECO_SOURCE)/tests/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json > $@

# Synthesis of the patched RTL with the block's settings
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched RTL, $(words $(ECO_RTL_FILES)) files"
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(SYNTHESIZE) $(TOP) $(ECO_SYNTH_DIR)/files.f $(FUNC_SDC) $(ECO_SYNTH_DIR) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^cells [0-9]+ slvt' $(ECO_SYNTH_DIR)/synth.log

# The ECO on release 1.1's final database: the target netlist, the netlist update, placement among the held
# cells, the new flops on the chains, routing, repair and fill, then the GDS
functional-eco: $(ECO_FINAL_DIR)/$(TOP).gds
$(ECO_FINAL_DIR)/$(TOP).def: $(ECO_FINAL_DIR)/inputs.sha256
	rm -f $(ECO_FINAL_DIR)/$(TOP).gds
	rm -rf $(ECO_BUILD)/views
	python3 flow/eco_target.py --new $(ECO_SYNTH_DIR)/$(TOP).v --start $(FINAL_DIR)/$(TOP).v \
	  --out $(ECO_FINAL_DIR)/target.v --report $(ECO_FINAL_DIR)/target.txt > $(ECO_FINAL_DIR)/target.log 2>&1 || \
	  { tail -30 $(ECO_FINAL_DIR)/target.log; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/target.log
	TARGET=$(ECO_FINAL_DIR)/target.v IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) OUT_DIR=$(ECO_FINAL_DIR) TOP=$(TOP) \
	  $(LAYOUT) flow/functional_eco.tcl > $(ECO_FINAL_DIR)/functional_eco.log 2>&1 || \
	  { tail -30 $(ECO_FINAL_DIR)/functional_eco.log; exit 1; }
	@grep -E '^(netlist update|chain lengths|start cells moved|functional eco|antenna)' $(ECO_FINAL_DIR)/functional_eco.log
$(ECO_FINAL_DIR)/$(TOP).odb $(ECO_FINAL_DIR)/$(TOP).v $(ECO_FINAL_DIR)/$(TOP).spef: $(ECO_FINAL_DIR)/$(TOP).def
$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/$(TOP).def
	$(ECO_MAKE) $@

# The ECO's check of the changed registers, seen to fail when only the sequencer may change
functional-eco-selftest: $(ECO_FINAL_DIR)/$(TOP).def
	@mkdir -p $(ECO_BUILD)/selftest
	@if ECO_ALLOWED_CHANGES='u_ctrl.*' TARGET=$(ECO_FINAL_DIR)/target.v IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) \
	  OUT_DIR=$(ECO_BUILD)/selftest TOP=$(TOP) $(LAYOUT) flow/functional_eco.tcl > $(ECO_BUILD)/selftest/functional_eco.log 2>&1; then \
	  echo "selftest: FAIL, the ECO passed with only the sequencer allowed to change"; exit 1; fi
	@grep -m 3 '^changed outside the stop rule' $(ECO_BUILD)/selftest/functional_eco.log
	@grep -q 'changed registers lie outside' $(ECO_BUILD)/selftest/functional_eco.log && \
	  echo "selftest: PASS, the ECO stopped on registers outside the sequencer"

# Hand-off views and the project's own checks of the ECO layout, by the block's rules.
# The abstract must equal release 1.1's, so that chip integration needs no new LEF.
eco-views: $(ECO_FINAL_DIR)/$(TOP).gds views
	$(ECO_MAKE) -o $(ECO_FINAL_DIR)/$(TOP).gds views
	cmp $(VIEWS_DIR)/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef
	@echo "abstract: the ECO's LEF equals release 1.1's"
eco-checks: $(ECO_FINAL_DIR)/$(TOP).gds
	$(ECO_MAKE) -o $(ECO_FINAL_DIR)/$(TOP).gds final-checks

# Worst paths through the ECO's new cells, setup at SS and hold at FF, each corner in a session of its own
eco-paths: $(ECO_FINAL_DIR)/$(TOP).def
	@for corner in ss ff; do \
	  CLOCK_CORNER=$$corner FINAL_DEF=$(ECO_FINAL_DIR)/$(TOP).def FINAL_SPEF=$(ECO_FINAL_DIR)/$(TOP).spef SDC=$(FUNC_SDC) \
	    ECO_CHANGES=$(ECO_FINAL_DIR)/changes.txt THREADS=$(THREADS) $(DRAW) flow/report_eco_paths.tcl \
	    > $(ECO_BUILD)/paths_$$corner.txt 2>&1 || { tail -20 $(ECO_BUILD)/paths_$$corner.txt; exit 1; }; \
	  echo "eco paths at $$corner: $(ECO_BUILD)/paths_$$corner.txt"; \
	done

# Picture of the ECO layout
eco-picture: doc/layout_eco.png
doc/layout_eco.png: $(ECO_FINAL_DIR)/$(TOP).def flow/picture.tcl
	IN_DEF=$< OUT_PNG=$(abspath $@) $(DRAW) flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 || \
	  { tail -30 $(ECO_FINAL_DIR)/picture.log; exit 1; }

# Sign-off of the ECO's layout with its own configuration, ahead of the block's in make signoff
ECO_SIGNOFF_DIR ?= build/signoff/eco
signoff: eco-signoff
eco-signoff: eco-views eco-checks
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

# The top testbench's eighteen runs, the twelve of release 1.1 and the six of the threshold, and the unit benches
# of the ring and the model, on the patched copy. The sign-off bench takes twelve runs at most, so it runs the
# first twelve, and the six more are its extra bench, which counts for coverage and mutants.
eco-units: $(ECO_BUILD)/design.json
	cd $(ECO_SOURCE) && tb/run.sh
	cd $(ECO_SOURCE) && tests/ring/run.sh
	cd $(ECO_SOURCE) && tests/model/run.sh

# Sign-off groups of the ECO's configuration that need only the patched sources; CI runs the first three
ECO_FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
eco-function: $(ECO_BUILD)/design.json
	signoff run signoff/$(ECO_NAME).toml --only $(ECO_FUNCTION_GROUPS) --out build/signoff/eco_function
endif
