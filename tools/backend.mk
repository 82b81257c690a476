# Clock tree, routing, finishing and sign-off, included by the top-level Makefile

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
SIGNOFF_DIR ?= build/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT := $(FLOW_HOME)/platforms/asap7

BACKEND_SCRIPTS := $(GRADE_STAMP) tools/flow.mk tools/backend.mk tools/layout_hooks.tcl flow/settings.tcl flow/libraries.tcl flow/corners.tcl
CTS_INPUTS := $(PLACE_DIR)/place.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/cts.tcl flow/scan_reorder.tcl
ROUTE_INPUTS := $(CTS_DIR)/cts.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/route.tcl
ECO_INPUTS := $(ROUTE_DIR)/route.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/balance.tcl flow/eco.tcl
FINAL_INPUTS := $(ECO_DIR)/eco.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/finish.tcl flow/gds.py

.PHONY: cts route eco final signoff-block signoff-run signoff-slack picture-routed

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS))
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/eco.odb FORCE
	$(call content_stamp,$(FINAL_INPUTS))

# Clock tree and timing repair at both corners
cts: $(CTS_DIR)/cts.odb
$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	IN_DB=$(PLACE_DIR)/place.odb SDC=$(FUNC_SDC) OUT_DIR=$(CTS_DIR) \
	  $(LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || \
	  { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^(root gate|clock tree|repaired|Design area)|CTS-0901' $(CTS_DIR)/cts.log

# Global and detailed routing
route: $(ROUTE_DIR)/route.odb
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	IN_DB=$(CTS_DIR)/cts.odb SDC=$(FUNC_SDC) OUT_DIR=$(ROUTE_DIR) \
	  $(LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || \
	  { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E '^(global route|repaired|Design area)|GRT-0018|DRT-0199' $(ROUTE_DIR)/route.log

# Leaf balance of the core clock tree at SS alone, then repair of the last timing misses at both corners
eco: $(ECO_DIR)/eco.odb
$(ECO_DIR)/balanced.odb: $(ECO_DIR)/inputs.sha256
	TIMING_CORNER=ss IN_DB=$(ROUTE_DIR)/route.odb SDC=$(FUNC_SDC) OUT_DIR=$(ECO_DIR) \
	  $(LAYOUT) flow/balance.tcl > $(ECO_DIR)/balance.log 2>&1 || \
	  { tail -30 $(ECO_DIR)/balance.log; exit 1; }
	@grep -E '^balance (round|.*swapped)|^balance: [0-9]+ tree' $(ECO_DIR)/balance.log
$(ECO_DIR)/eco.odb: $(ECO_DIR)/balanced.odb
	IN_DB=$(ECO_DIR)/balanced.odb SDC=$(FUNC_SDC) OUT_DIR=$(ECO_DIR) \
	  $(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	  { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^(detailed route|repaired|Design area)|RCX-0911' $(ECO_DIR)/eco.log

# Fillers, final checks, DEF, netlist and GDS
final: $(FINAL_DIR)/$(TOP).gds
$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/inputs.sha256
	IN_DB=$(ECO_DIR)/eco.odb SDC=$(FUNC_SDC) OUT_DIR=$(FINAL_DIR) TOP=$(TOP) \
	  $(LAYOUT) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 || \
	  { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	@grep -E '^(final|antenna|Design area)|DRT-0199' $(FINAL_DIR)/finish.log
$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef: $(FINAL_DIR)/$(TOP).def
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TOP) --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L SL R,--lef $(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeregfile_64x64.lef \
	  $(foreach flavour,L SL R,--gds $(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty '^fake(ram|regfile)_' --out $@ > $(FINAL_DIR)/gds.log 2>&1 || \
	  { rm -f $@; tail -30 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(FINAL_DIR)/gds.log

# Hand-off views and their checks
include tools/views.mk

# Make each goal in turn, every one of them even after a failure, and fail at the end if any failed
# One job at a time keeps the view checks ahead of the sign-off, which takes most of the memory.
make_every = $(MAKE) --no-print-directory -j1 -k $(1)

# Sign-off of the final layout, the whole run and the timing alone
# Four cores keep the whole run within the machine's memory.
# A missed view check does not stop the sign-off, which reads the layout rather than the views, but make fails at the end.
signoff-block: $(FINAL_DIR)/$(TOP).gds $(VIEW_FILES)
	+$(call make_every,view-checks signoff-run)
signoff-run:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)
signoff-slack: $(FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/slack

# Picture of the routed layout, with a frame round each spare cluster
picture-routed: doc/layout_routed.png
doc/layout_routed.png: $(FINAL_DIR)/$(TOP).def flow/picture.tcl flow/libraries.tcl flow/mark_spares.py
	IN_DEF=$< OUT_PNG=$(abspath $(FINAL_DIR)/routed.png) $(DRAW) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || \
	  { tail -30 $(FINAL_DIR)/picture.log; exit 1; }
	python3 flow/mark_spares.py --png $(FINAL_DIR)/routed.png --def $< --resolution 0.25 --out $@
