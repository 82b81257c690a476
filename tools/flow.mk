# Tool invocations for the top-level Makefile

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNIT = gatesyn tools/synth_unit.tcl
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_init -no_splash -threads $(THREADS) -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
EQUIVALENCE_SCRIPT = tools/eqcheck.sh
EQUIVALENCE = EQCHECK_THREADS=$(THREADS) $(EQUIVALENCE_SCRIPT)
