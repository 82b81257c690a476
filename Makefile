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

.PHONY: all synth floorplan place picture equivalence function early checks units ci final-checks proofs proofs-ports paths solver-cells drc-windows bench-mutations clean FORCE
all: place

# Each stage runs again when the sha256 of its inputs changes, whatever their dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "core_period_ps $(CORE_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "core period changed: $(CORE_PERIOD) ps"; fi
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

# The testbench's runs against RTL mutations of the change threshold, and of the no-progress stop on the patched copy,
# each seen failing in the runs that must catch it, after the self-test that a mutation which changes nothing is
# reported as uncaught
bench-mutations: build/$(TOP)_meco/design.json
	tests/bench_mutations/run.sh --selftest
	tests/bench_mutations/run.sh
	tests/bench_mutations/run.sh --selftest --source $(MECO_SOURCE) --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop
	tests/bench_mutations/run.sh --source $(MECO_SOURCE) --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop

# Unit benches
units:
	tests/ring/run.sh
	tests/model/run.sh
	tests/lane/run.sh
	$(MAKE) -f tests/solver/solver.mk solver-bench

# Everything that CI runs, the patched copy of release 1.4 included
ci:
	$(MAKE) function
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) units
	$(MAKE) meco-function MECO_FUNCTION_GROUPS=lock,design,bench
	$(MAKE) meco-units

# The project's own checks of the final layout, run ahead of the sign-off command
SCAN_RECORD ?= $(CTS_DIR)/cts.log
FLOORPLAN_RECORD ?= $(FLOORPLAN_DIR)/floorplan.def
signoff-block: final-checks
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

# Release 1.4: the no-progress stop, made as a metal-only ECO on release 1.3's layout.
# The patch applies to a copy of the RTL, model, testbench and the ring and model unit benches, so that the frozen
# sources still rebuild release 1.3. The ECO's views and checks run the block's rules again with BUILD set to the
# ECO's folder, which must then not see the rules below.
MECO_NAME := $(TOP)_meco
MECO_BUILD := build/$(MECO_NAME)
MECO_PATCH := eco/stop.patch
MECO_SOURCE := $(MECO_BUILD)/source
MECO_SYNTH_DIR := $(MECO_BUILD)/synth
MECO_FINAL_DIR := $(MECO_BUILD)/final
MECO_SOURCE_INPUTS := $(MECO_PATCH) design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/macros/*.sv tests/ring/* tests/model/*))
MECO_SYNTH_INPUTS = $(MECO_BUILD)/design.json $(MECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
METAL_ECO_INPUTS = $(FINAL_DIR)/$(TOP).odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/metal_eco.tcl flow/stop_edits.tcl flow/rerouted_nets.py flow/gds.py
MECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_BUILD)/design.json"))["files"]))' 2>/dev/null)
# The ECO's layout files are made by the ECO, so the block's rules must not remake them
MECO_MADE := $(foreach suffix,def odb v spef,-o $(MECO_FINAL_DIR)/$(TOP).$(suffix))
# Its checks keep their scratch folders apart from the block's, since make signoff runs both at once.
MECO_MAKE = $(MAKE) --no-print-directory BUILD=$(MECO_BUILD) SCAN_RECORD=$(CTS_DIR)/cts.log \
            FLOORPLAN_RECORD=$(FLOORPLAN_DIR)/floorplan.def USED_SPARES=$(MECO_FINAL_DIR)/used_spares.csv $(MECO_MADE) \
            CHECKS_DIR=$(MECO_BUILD)/checks SCAN_BUILD=$(MECO_BUILD)/scan POWER_BUILD=$(MECO_BUILD)/power

.PHONY: meco-source meco-synth metal-eco metal-eco-selftest meco-views meco-checks meco-signoff meco-signoff-run meco-units meco-function signoff
ifneq ($(BUILD),$(MECO_BUILD))
$(MECO_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(MECO_SOURCE_INPUTS))
$(MECO_SYNTH_DIR)/inputs.sha256: $(MECO_BUILD)/design.json FORCE
	$(call content_stamp,$(MECO_SYNTH_INPUTS))
$(MECO_FINAL_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).gds FORCE
	$(call content_stamp,$(METAL_ECO_INPUTS))

# Copy of the sources with the patch applied, and its design description with paths into the copy
meco-source: $(MECO_BUILD)/design.json
$(MECO_BUILD)/design.json: $(MECO_BUILD)/source.sha256
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)/tests
	cp -r rtl model tb design.json $(MECO_SOURCE)/
	cp -r tests/ring tests/model $(MECO_SOURCE)/tests/
	patch -p1 -s -d $(MECO_SOURCE) < $(MECO_PATCH)
	sed -e 's#"\(rtl\|model\|tb\)/#"$(MECO_SOURCE)/\1/#' $(MECO_SOURCE)/design.json > $@

# Synthesis of the patched RTL with the block's settings: the equivalence reference of the ECO, never its netlist
meco-synth: $(MECO_SYNTH_DIR)/$(TOP).v
$(MECO_SYNTH_DIR)/$(TOP).v: $(MECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched RTL, $(words $(MECO_RTL_FILES)) files"
	@printf '%s\n' $(MECO_RTL_FILES) > $(MECO_SYNTH_DIR)/files.f
	$(SYNTHESIZE) $(TOP) $(MECO_SYNTH_DIR)/files.f $(FUNC_SDC) $(MECO_SYNTH_DIR) $(THREADS) > $(MECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(MECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^cells [0-9]+ slvt' $(MECO_SYNTH_DIR)/synth.log

# The ECO on release 1.3's final database: point edits on its netlist mapped onto free spares, the touched nets
# routed again, then the GDS
metal-eco: $(MECO_FINAL_DIR)/$(TOP).gds
$(MECO_FINAL_DIR)/$(TOP).def: $(MECO_FINAL_DIR)/inputs.sha256
	rm -f $(MECO_FINAL_DIR)/$(TOP).gds
	rm -rf $(MECO_BUILD)/views
	IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) OUT_DIR=$(MECO_FINAL_DIR) TOP=$(TOP) EDITS=flow/stop_edits.tcl \
	  $(LAYOUT) flow/metal_eco.tcl > $(MECO_FINAL_DIR)/metal_eco.log 2>&1 || \
	  { tail -30 $(MECO_FINAL_DIR)/metal_eco.log; exit 1; }
	@grep -E '^(metal eco|placed spares|antenna)' $(MECO_FINAL_DIR)/metal_eco.log
	python3 flow/rerouted_nets.py --start $(FINAL_DIR)/$(TOP).def --final $@ --touched $(MECO_FINAL_DIR)/changed_nets.txt \
	  --out $(MECO_FINAL_DIR)/rerouted_nets.txt
$(MECO_FINAL_DIR)/$(TOP).odb $(MECO_FINAL_DIR)/$(TOP).v $(MECO_FINAL_DIR)/$(TOP).spef $(MECO_FINAL_DIR)/used_spares.csv \
  $(MECO_FINAL_DIR)/changed_nets.txt: $(MECO_FINAL_DIR)/$(TOP).def
$(MECO_FINAL_DIR)/$(TOP).gds: $(MECO_FINAL_DIR)/$(TOP).def
	$(MECO_MAKE) $@

# The mapping stops and names the gate when a region runs out of spares: an edit list that asks for more
# comparison stages than the sequencer's region holds must fail
metal-eco-selftest: $(FINAL_DIR)/$(TOP).odb
	@mkdir -p $(MECO_BUILD)/selftest
	@if IN_DB=$(FINAL_DIR)/$(TOP).odb SDC=$(FUNC_SDC) OUT_DIR=$(MECO_BUILD)/selftest TOP=$(TOP) \
	  EDITS=tests/cases/metal_eco/too_many_gates.tcl STOP_AFTER_MAPPING=1 SPARE_REACH_UM=40 \
	  $(LAYOUT) flow/metal_eco.tcl > $(MECO_BUILD)/selftest/metal_eco.log 2>&1; then \
	  echo "selftest: FAIL, the mapping passed an edit list beyond the region's spares"; exit 1; fi
	@grep -m 1 'no free .* spare within' $(MECO_BUILD)/selftest/metal_eco.log && \
	  echo "selftest: PASS, the mapping stopped and named the gate"

# Hand-off views and the project's own checks of the ECO layout, by the block's rules.
# The abstract must equal release 1.3's, so that chip integration needs no new LEF.
meco-views: $(MECO_FINAL_DIR)/$(TOP).gds
	$(MECO_MAKE) -o $(MECO_FINAL_DIR)/$(TOP).gds views
meco-checks: $(MECO_FINAL_DIR)/$(TOP).gds
	$(MECO_MAKE) -o $(MECO_FINAL_DIR)/$(TOP).gds final-checks

# Sign-off of the ECO layout with its own configuration, after its own checks and its view checks.
# make signoff runs both sign-offs side by side, each to its end, and fails if either missed.
SIGNOFF_MECO := signoff run signoff/$(MECO_NAME).toml
MECO_SIGNOFF_DIR ?= build/signoff/meco
meco-signoff: meco-checks meco-views-built
	+$(call make_every,meco-view-checks meco-signoff-run)
meco-signoff-run: $(MECO_SYNTH_DIR)/$(TOP).v $(MECO_BUILD)/design.json
	$(SIGNOFF_MECO) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(MECO_SIGNOFF_DIR)
meco-views-built: $(MECO_FINAL_DIR)/$(TOP).gds
	$(MECO_MAKE) -o $(MECO_FINAL_DIR)/$(TOP).gds views-built
meco-view-checks: $(MECO_FINAL_DIR)/$(TOP).gds
	$(MECO_MAKE) -o $(MECO_FINAL_DIR)/$(TOP).gds view-checks
signoff:
	+$(MAKE) --no-print-directory -k -j2 signoff-block meco-signoff

# The top testbench's twelve runs and the unit benches of the ring and the model, on the patched copy
meco-units: $(MECO_BUILD)/design.json
	cd $(MECO_SOURCE) && tb/run.sh
	cd $(MECO_SOURCE) && tests/ring/run.sh
	cd $(MECO_SOURCE) && tests/model/run.sh

# Sign-off groups of the ECO's configuration that need only the patched sources
MECO_FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
meco-function: $(MECO_BUILD)/design.json
	signoff run signoff/$(MECO_NAME).toml --only $(MECO_FUNCTION_GROUPS) --out build/signoff/meco_function
endif

# Worst paths through the ECO's touched nets, setup at SS and hold at FF, each corner in a session of its own
ifneq ($(BUILD),$(MECO_BUILD))
.PHONY: meco-paths masks masks-selftest picture-meco
meco-paths: $(MECO_FINAL_DIR)/$(TOP).gds
	@for corner in ss ff; do \
	  CLOCK_CORNER=$$corner FINAL_DEF=$(MECO_FINAL_DIR)/$(TOP).def FINAL_SPEF=$(MECO_FINAL_DIR)/$(TOP).spef SDC=$(FUNC_SDC) \
	    CHANGED_NETS=$(MECO_FINAL_DIR)/changed_nets.txt THREADS=$(THREADS) $(DRAW) flow/report_changed_paths.tcl \
	    > $(MECO_BUILD)/changed_paths_$$corner.txt 2>&1 || { tail -20 $(MECO_BUILD)/changed_paths_$$corner.txt; exit 1; }; \
	  grep -E '^changed paths: (setup|hold|worst)' $(MECO_BUILD)/changed_paths_$$corner.txt; \
	done
endif

# Mask list of the ECO against release 1.3, failing on a layer below M1 or on V7, M8, V8 or M9.
# The table is written aside first and kept for reading after a failure.
ifneq ($(BUILD),$(MECO_BUILD))
masks: $(MECO_BUILD)/masks.txt
$(MECO_BUILD)/masks.txt: $(MECO_FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).gds flow/mask_list.py tests/masks/run.sh
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) THREADS=4 tests/masks/run.sh $< $(FINAL_DIR)/$(TOP).gds $(MECO_BUILD)/masks.out
	mv $(MECO_BUILD)/masks.out $@

# Damaged copies of release 1.3's GDS: M8, gate and a new base layer must fail, M3 must pass
masks-selftest: $(FINAL_DIR)/$(TOP).gds
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) THREADS=4 MASK_WORK=$(MECO_BUILD)/masks_selftest tests/masks/run.sh --selftest $<

# Picture of the ECO layout: clusters framed, used spares filled, changed nets outlined
picture-meco: doc/layout_meco.png
doc/layout_meco.png: $(MECO_FINAL_DIR)/$(TOP).def $(MECO_FINAL_DIR)/used_spares.csv $(MECO_FINAL_DIR)/changed_nets.txt \
                     flow/picture.tcl flow/libraries.tcl flow/mark_spares.py
	IN_DEF=$< OUT_PNG=$(abspath $(MECO_FINAL_DIR)/routed.png) $(DRAW) flow/picture.tcl > $(MECO_FINAL_DIR)/picture.log 2>&1 || \
	  { tail -30 $(MECO_FINAL_DIR)/picture.log; exit 1; }
	python3 flow/mark_spares.py --png $(MECO_FINAL_DIR)/routed.png --def $< --resolution 0.25 \
	  --used-spares $(MECO_FINAL_DIR)/used_spares.csv --changed-nets $(MECO_FINAL_DIR)/changed_nets.txt --out $@
endif
