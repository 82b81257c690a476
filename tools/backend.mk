# Clock tree, routing, finishing and sign-off, included by the top-level Makefile

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
SIGNOFF_DIR ?= build/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT := $(FLOW_HOME)/platforms/asap7

BACKEND_SCRIPTS := tools/flow.mk tools/backend.mk flow/settings.tcl flow/corners.tcl
CTS_INPUTS := $(PLACE_DIR)/place.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/cts.tcl
ROUTE_INPUTS := $(CTS_DIR)/cts.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/route.tcl
FINAL_INPUTS := $(ROUTE_DIR)/route.odb $(FUNC_SDC) $(BACKEND_SCRIPTS) flow/finish.tcl flow/gds.py

.PHONY: cts route final signoff signoff-slack picture-routed

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(FINAL_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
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
	@grep -E '^(global route|repaired|detailed route|Design area)|GRT-0018|RCX-0911' $(ROUTE_DIR)/route.log

# Fillers, final checks, DEF, netlist and GDS
final: $(FINAL_DIR)/$(TOP).gds
$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/inputs.sha256
	IN_DB=$(ROUTE_DIR)/route.odb SDC=$(FUNC_SDC) OUT_DIR=$(FINAL_DIR) TOP=$(TOP) \
	  $(LAYOUT) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 || \
	  { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	@grep -E '^(final|antenna|Design area)|DRT-0199' $(FINAL_DIR)/finish.log
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TOP) --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L SL R,--lef $(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeregfile_64x64.lef \
	  $(foreach flavour,L SL R,--gds $(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty '^fake(ram|regfile)_' --out $@ > $(FINAL_DIR)/gds.log 2>&1 || \
	  { rm -f $@; tail -30 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(FINAL_DIR)/gds.log

# Sign-off of the final layout, the whole run and the timing alone
# Four cores keep the whole run within the machine's memory.
signoff: $(FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)
signoff-slack: $(FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/slack

# Picture of the routed layout
picture-routed: doc/layout_routed.png
doc/layout_routed.png: $(FINAL_DIR)/$(TOP).def
	IN_DEF=$< OUT_PNG=$(abspath $@) $(DRAW) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || \
	  { tail -30 $(FINAL_DIR)/picture.log; exit 1; }
