# Final layout at one corner, for the checks of the layout

source flow/libraries.tcl
read_kit_lef

# Read one corner, each in a session of its own, since with several loaded a clock's latency mixes them
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss tt ff}} {
  error "no corner '$corner'"
}
puts "$::final_title: corner $corner"
read_corner_liberty [string toupper $corner]

# Read the routed layout and its parasitics
puts "$::final_title: reading $::env(FINAL_DEF)"
read_def $::env(FINAL_DEF)
puts "$::final_title: reading $::env(FINAL_SPEF)"
read_spef $::env(FINAL_SPEF)

# Read the constraints with the tree built, so that clocks are propagated
set ::clock_tree_built 1
source $::env(SDC)
foreach clock {core_clk ring_clk} {
  if {![[sta::find_clock $clock] is_propagated]} {
    error "$clock is not propagated after the constraints"
  }
}
