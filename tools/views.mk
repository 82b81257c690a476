# Hand-off views and their checks, included by tools/backend.mk

VIEW_CHECK_DIR := $(VIEWS_DIR)/checks
VIEW_CORNERS := ss ff
HANDOFF_CORNERS := ss tt ff
MODES := func shift
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_CHECK = VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) THREADS=$(THREADS) tests/views/run.sh

HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _spares.csv) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_SDCS)
VIEW_CHECKS := $(VIEW_CHECK_DIR)/abstract.passed \
               $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_CHECK_DIR)/sdc_$(mode)_$(corner).passed)) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/view_$(corner).passed)
HANDOFF_SCRIPTS := flow/handoff_sdc.tcl flow/view_corner.tcl flow/libraries.tcl flow/view_figures.tcl
VIEW_CHECK_SCRIPTS := tests/views/run.sh flow/check_handoff_sdc.tcl flow/check_views.tcl flow/check_abstract.py \
                      flow/view_corner.tcl flow/libraries.tcl flow/view_figures.tcl tests/cases/views/released_abstract.sha256

.PHONY: views views-built view-checks
views: $(VIEW_FILES) view-checks
views-built: $(VIEW_FILES)
view-checks: $(VIEW_CHECKS) .WAIT $(VIEW_CHECK_DIR)/selftest.passed

# Copy the layout, netlist and parasitics
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/% $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Spare cells for a metal-only change: name, master, place, clock, unit and the enable that each cluster's gate taps,
# and with USED_SPARES the spares that a metal-only change used
$(VIEWS_DIR)/$(TOP)_spares.csv: $(FINAL_DIR)/$(TOP).def flow/spare_list.tcl flow/clock_port.tcl $(USED_SPARES)
	@mkdir -p $(@D)
	IN_DB=$(FINAL_DIR)/$(TOP).odb OUT_CSV=$@ $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) $(LAYOUT) flow/spare_list.tcl > $(VIEWS_DIR)/spares.log 2>&1 || \
	  { rm -f $@; tail -30 $(VIEWS_DIR)/spares.log; exit 1; }
	@grep -E '^spare list' $(VIEWS_DIR)/spares.log

# Timing views at SS and FF, each corner in a session of its own, and the abstract with SS
# The views' constraints leave out the port drivers, which would count into every arc of the views.
$(VIEWS_DIR)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def $(VIEWS_DIR)/views.sdc $(BACKEND_SCRIPTS) tools/views.mk flow/views.tcl
	TIMING_CORNER=$* IN_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef SDC=$(VIEWS_DIR)/views.sdc \
	  OUT_DIR=$(VIEWS_DIR) TOP=$(TOP) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || \
	  { rm -f $@; tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^(timing view|abstract)' $(VIEWS_DIR)/views_$*.log
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_ss.lib
	test -s $@

# Hand-off constraints of each mode at each corner, resolved on the final layout, with the project constraints' figures
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_SCRIPTS) tools/views.mk
	@mkdir -p $(VIEW_CHECK_DIR)
	MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TOP=$(TOP) \
	  SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$(VIEWS_DIR)/$(TOP).spef \
	  OUT_SDC=$@ OUT_FIGURES=$(VIEW_CHECK_DIR)/sdc_$*.project.tsv OUT_WRITTEN=$(VIEW_CHECK_DIR)/sdc_$*.project.sdc \
	  $(TIMER) flow/handoff_sdc.tcl > $(VIEW_CHECK_DIR)/handoff_$*.log 2>&1 || \
	  { rm -f $@; tail -30 $(VIEW_CHECK_DIR)/handoff_$*.log; exit 1; }
	@grep -E '^(handoff sdc|worst slack)' $(VIEW_CHECK_DIR)/handoff_$*.log

# Checks of the views, each passed only on its closing line
$(VIEW_CHECK_DIR)/sdc_%.passed: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEW_CHECK_SCRIPTS)
	rm -f $@
	$(VIEW_CHECK) sdc $(subst _, ,$*)
	touch $@
$(VIEW_CHECK_DIR)/view_%.passed: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_DIR)/$(TOP).v \
                                 $(VIEWS_DIR)/$(TOP).spef $(VIEW_CHECK_SCRIPTS)
	rm -f $@
	$(VIEW_CHECK) view $*
	touch $@
$(VIEW_CHECK_DIR)/abstract.passed: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def $(VIEW_CHECK_SCRIPTS)
	rm -f $@
	@mkdir -p $(@D)
	$(VIEW_CHECK) abstract
	touch $@

# Self-tests of the checks on damaged copies of the views
# They need the views and the SS view check's block figures rather than a passed check, so they still run after a
# miss. The .WAIT above holds them back until the checks have run.
$(VIEW_CHECK_DIR)/selftest.passed: $(VIEW_FILES) $(VIEW_CHECK_SCRIPTS) $(wildcard tests/cases/views/*)
	rm -f $@
	$(VIEW_CHECK) --selftest
	touch $@
