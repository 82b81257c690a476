# Timing view of one corner, and the abstract

set ::clock_tree_built 1
source flow/corners.tcl
set corner $::env(TIMING_CORNER)

# Time the final layout on its extracted wires
read_spef $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the corner's timing view
write_timing_model -library_name $::env(TOP)_$corner $::env(OUT_DIR)/$::env(TOP)_$corner.lib
puts "timing view $corner: $::env(OUT_DIR)/$::env(TOP)_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(TOP).lef
  puts "abstract: $::env(OUT_DIR)/$::env(TOP).lef"
}
