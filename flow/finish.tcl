# Fillers, final checks, DEF and netlist

set ::clock_tree_built 1
source flow/corners.tcl

# Fill every gap in the rows with plain fillers of each flavour, since a filler must match its neighbours
# Decaps are left out, because after routing they can break spacing to the wires.
filler_placement [concat {*}[lmap flavour {L SL R} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# Check the routing rules and antennas again
check_routes $::env(OUT_DIR)/drc.rpt
puts "antenna violations: [check_antennas]"

# Give M8 and M9 their resistance, which the platform leaves out, so that the drop analysis runs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write the layout before extraction, which drops the router's patches
write_db $::env(OUT_DIR)/$::env(TOP).odb
write_def $::env(OUT_DIR)/$::env(TOP).def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_DIR)/$::env(TOP).v

# Extract and report the final timing
extract_routed
write_spef $::env(OUT_DIR)/$::env(TOP).spef
report_corners final
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
