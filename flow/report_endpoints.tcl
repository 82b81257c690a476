# Setup endpoints at SS below a slack

source flow/libraries.tcl
read_kit_lef
read_corner_liberty SS
read_db $::env(IN_DB)

# Time with ideal clocks before the tree and propagated ones after it
set ::clock_tree_built [expr {$::env(CLOCK_TREE_BUILT) ? 1 : 0}]
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the worst path to each endpoint below the slack, in ps
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
puts [format "endpoints: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX_PS) \
  -format json -digits 6 > $::env(OUT_JSON)
report_design_area
