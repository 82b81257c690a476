# Slow and fast corners for the stages after placement

source flow/settings.tcl

# Read the layout tool's own steps, which the make include names
source $::env(LAYOUT_HOOKS)

# Read the kit's views, and each corner's libraries
# A timing view and the leaf balance take one corner alone, because with both loaded the fast figures take slow delays.
source flow/libraries.tcl
read_kit_lef
set corner_tags {ss SS ff FF}
if {[info exists ::env(TIMING_CORNER)]} {
  set corner_tags [list $::env(TIMING_CORNER) [string toupper $::env(TIMING_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  read_corner_liberty $tag $corner
}

read_db $::env(IN_DB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Read the constraints, with propagated clocks and port budgets on the tree once it stands
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC)

# Estimate wires, clock wires on M5, and bar the same cells as placement
source $platform/setRC.tcl
read_extraction_rules $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
set_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_* CKINVDC*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Report setup and hold at each corner
proc report_corners {title} {
  foreach corner {ss ff} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title $corner $setup $tns $hold]
  }
}
