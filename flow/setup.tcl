# Kit, netlist and constraints

# Read the kit's views and the slow corner
source flow/libraries.tcl
read_kit_lef
read_corner_liberty SS

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Read the constraints, and stop at any name in them that matches nothing
set ::clock_tree_built 0
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::loose_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $strict_queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}

# Estimate wires, and bar RVT, weak cells, the flop without a scan twin and the clock-only inverters
source $platform/setRC.tcl
set_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_* CKINVDC*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Check that every endpoint is constrained
proc check_constrained {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set report [string trim $report]
  if {$report ne ""} {
    puts $report
    error "constraints leave endpoints open"
  }
  puts "every endpoint is constrained"
}
