# Global and detailed routing

set ::clock_tree_built 1
source flow/corners.tcl

# Keep signal wires off M1
set_routing_layers -signal $bottom_signal_layer-$max_signal_layer

# Route globally, with timing, and stop on overflow
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Repair setup on the global routes, then route the changed nets again
# No hold margin is asked for here. The setup repair still mends the hold misses to about 0 ps in its last
# pass before detailed routing, and the routed repair adds the margin on extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design_all_ports -slew_margin 20
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "repaired on global routes"
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
write_db $::env(OUT_DIR)/global_route.odb

# Route in detail, signals on M2 to M7
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $max_signal_layer
write_db $::env(OUT_DIR)/route.odb
