# Timing repair on the routed layout

set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $bottom_signal_layer-$max_signal_layer

# Time the routed wires
extract_routed
report_corners "detailed route"

# Repair the last misses on the extracted wires, routing again after each round.
# Setup is repaired up to 40 ps, since the tree's local skew moves the worst lane path by about 10 ps from one
# tree to the next. Hold is repaired up to 13 ps at FF, because sign-off's own parasitics read hold about 0.6 ps
# below this estimate (release 1.3) and the grade must keep release 1.3's +11.4 ps.
repair_routed 40 13
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# Time the repaired wires
extract_routed
report_corners "repaired on routed wires"
report_clock_skew -digits 1
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
report_design_area

write_db $::env(OUT_DIR)/eco.odb
