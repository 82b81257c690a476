# Layout tool steps for the scripts in flow/

# Read the extraction rules, which the wire estimates then follow too
proc read_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Build the clock trees with the skew held to 30 ps
# Without the bound the tree builder trades skew for slack, and the port budgets assume a balanced tree.
proc build_clock_trees {args} {
  clock_tree_synthesis -max_skew 30 {*}$args
}

# Repair slew and load, nets of ports under case analysis included
proc repair_design_all_ports {args} {
  repair_design -case_ports {*}$args
}

# Time the inputs of a gate one at a time, as the sign-off timer does
# By default the layout tool takes inputs that carry one signal, such as a net and its inverse, as switching together,
# which shortens their early delays.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# Extract the routed wires for the timer
proc extract_routed {} {
  extract_parasitics -for_timing
}

# Repair setup and hold on the routed wires, routing again after each round
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}

# Check the routed layout against the rules without routing
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Open an incremental session on a routed layout, ahead of the edits
proc open_edits {} {
  follow_edits
}

# Take on a new netlist: registers, macros and ports get its signals, the cells that still serve stay,
# and new cells get a place near their pins
proc take_netlist {file} {
  update_netlist $file
}

# Place the new cells among the held ones, where fillers give way, route the changed nets and extract
proc finish_edits {} {
  follow_edits -detailed
}

# Repair setup below its margin, and hold only where it misses, aiming the misses past the hold margin.
# Ends that meet hold stay as they are, so that an ECO pads only the paths that it touched.
proc repair_routed_misses {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 -hold_args [list -hold_beyond $hold_margin]
}
