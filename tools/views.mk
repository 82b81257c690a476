# Hand-off views and their checks, included by tools/backend.mk

VIEW_CHECK_DIR := $(VIEWS_DIR)/checks
VIEW_CORNERS := ss ff
HANDOFF_CORNERS := ss tt ff
MODES := func shift
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_CHECK = VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) THREADS=$(THREADS) tests/views/run.sh

# Speed grades, each with the core period that its sign-off configuration gives mode func
# One layout, abstract and pair of timing views serves every grade. Each grade has hand-off constraints of its own,
# named after it (ceq_engine_func_ss.sdc, ceq_engine_1250_func_ss.sdc).
GRADES := $(TOP) $(TOP)_1250
GRADE_CONFIGURATIONS := $(foreach grade,$(GRADES),signoff/$(grade).toml)
grade_period = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(*[mode["vars"]["CORE_PERIOD"] for mode in modes if mode["name"] == "func" and "vars" in mode])' signoff/$(1).toml)
$(foreach grade,$(GRADES),$(eval GRADE_PERIOD_$(grade) := $(call grade_period,$(grade))))

# Split a name such as ceq_engine_1250_func_ss at its last underscore
last_field = $(lastword $(subst _, ,$(1)))
drop_field = $(patsubst %_$(call last_field,$(1)),%,$(1))

HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(grade)_$(mode)_$(corner).sdc)))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _spares.csv) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_SDCS)
SDC_CHECKS := $(patsubst $(VIEWS_DIR)/%.sdc,$(VIEW_CHECK_DIR)/sdc_%.passed,$(HANDOFF_SDCS))
TIMING_VIEW_CHECKS := $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/view_$(grade)_$(corner).passed))
grade_checks = $(filter $(foreach mode,$(MODES),$(VIEW_CHECK_DIR)/sdc_$(1)_$(mode)_%) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/view_$(1)_$(corner).passed),$(SDC_CHECKS) $(TIMING_VIEW_CHECKS))
HANDOFF_SCRIPTS := flow/handoff_sdc.tcl flow/view_corner.tcl flow/libraries.tcl flow/view_figures.tcl
VIEW_CHECK_SCRIPTS := tests/views/run.sh flow/check_handoff_sdc.tcl flow/check_views.tcl flow/check_abstract.py \
                      flow/view_corner.tcl flow/libraries.tcl flow/view_figures.tcl tests/cases/views/released_abstract.sha256

# The abstract and the self-tests do not depend on the grade, so they run with the block's own grade alone
.PHONY: views views-built view-checks $(addprefix view-checks-,$(GRADES))
views: $(VIEW_FILES) view-checks $(addprefix view-checks-,$(filter-out $(TOP),$(GRADES)))
views-built: $(VIEW_FILES)
view-checks: $(VIEW_CHECK_DIR)/abstract.passed view-checks-$(TOP) .WAIT $(VIEW_CHECK_DIR)/selftest.passed
$(foreach grade,$(GRADES),$(eval view-checks-$(grade): $(call grade_checks,$(grade))))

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
# The views' constraints leave out the port drivers, which would count into every arc of the views. They are fixed at
# the layout's core period, and their title gives it. The views serve every grade, because they do not depend on the
# period. Written at 889 and at 800 ps, the SS views were equal and the FF views differed only in the block's minimum
# period, by 0.0001 ps.
$(VIEWS_DIR)/views.sdc: $(FUNC_SDC) $(GRADE_STAMP)
	@mkdir -p $(@D)
	sed -e '1s/$$/, for the timing views at a core period of $(CORE_PERIOD) ps/' -e '/^set_driving_cell/d' \
	  -e '/^if {!\[info exists ::env(CORE_PERIOD)\]} {$$/,/^}$$/d' \
	  -e 's/^set core_period \$$::env(CORE_PERIOD)$$/set core_period $(CORE_PERIOD)/' $< > $@.new
	@grep -qx 'set core_period $(CORE_PERIOD)' $@.new && ! grep -q 'env(CORE_PERIOD)' $@.new || \
	  { echo "views.sdc: no core period of $(CORE_PERIOD) ps fixed in $<"; exit 1; }
	mv $@.new $@
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def $(VIEWS_DIR)/views.sdc $(BACKEND_SCRIPTS) tools/views.mk flow/views.tcl
	TIMING_CORNER=$* IN_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef SDC=$(VIEWS_DIR)/views.sdc \
	  OUT_DIR=$(VIEWS_DIR) TOP=$(TOP) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || \
	  { rm -f $@; tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^(timing view|abstract)' $(VIEWS_DIR)/views_$*.log
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_ss.lib
	test -s $@

# Hand-off constraints of each grade and mode at each corner, resolved on the final layout at the grade's core period,
# with the project constraints' figures
handoff_grade = $(call drop_field,$(call drop_field,$*))
handoff_mode = $(call last_field,$(call drop_field,$*))
handoff_corner = $(call last_field,$*)
$(HANDOFF_SDCS): $(VIEWS_DIR)/%.sdc: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(FUNC_SDC) $(SHIFT_SDC) \
                                     $(GRADE_CONFIGURATIONS) $(HANDOFF_SCRIPTS) tools/views.mk
	@mkdir -p $(VIEW_CHECK_DIR)
	@test -n "$(GRADE_PERIOD_$(handoff_grade))" || { echo "handoff sdc: signoff/$(handoff_grade).toml gives no core period"; exit 1; }
	GRADE=$(handoff_grade) CORE_PERIOD=$(GRADE_PERIOD_$(handoff_grade)) MODE=$(handoff_mode) TIMING_CORNER=$(handoff_corner) \
	  TOP=$(TOP) SDC=constraints/$(TOP)_$(handoff_mode).sdc NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$(VIEWS_DIR)/$(TOP).spef \
	  OUT_SDC=$@ OUT_FIGURES=$(VIEW_CHECK_DIR)/sdc_$*.project.tsv OUT_WRITTEN=$(VIEW_CHECK_DIR)/sdc_$*.project.sdc \
	  $(TIMER) flow/handoff_sdc.tcl > $(VIEW_CHECK_DIR)/handoff_$*.log 2>&1 || \
	  { rm -f $@; tail -30 $(VIEW_CHECK_DIR)/handoff_$*.log; exit 1; }
	@grep -E '^(handoff sdc|worst slack)' $(VIEW_CHECK_DIR)/handoff_$*.log

# Checks of the views, each passed only on its closing line
# Each timing view is checked under every grade's functional constraints at its corner.
$(SDC_CHECKS): $(VIEW_CHECK_DIR)/sdc_%.passed: $(VIEWS_DIR)/%.sdc $(GRADE_CONFIGURATIONS) $(VIEW_CHECK_SCRIPTS)
	rm -f $@
	$(VIEW_CHECK) sdc $(handoff_grade) $(handoff_mode) $(handoff_corner)
	touch $@
$(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval \
  $(VIEW_CHECK_DIR)/view_$(grade)_$(corner).passed: $(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(grade)_func_$(corner).sdc)))
$(TIMING_VIEW_CHECKS): $(VIEW_CHECK_DIR)/view_%.passed: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEW_CHECK_SCRIPTS)
	rm -f $@
	$(VIEW_CHECK) view $(call drop_field,$*) $(call last_field,$*)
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
