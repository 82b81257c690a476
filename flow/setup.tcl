# Kit, netlist and constraints

source flow/settings.tcl

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read the slow corner, LVT and SLVT, with the SRAM views last
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}

# Read the RVT buffers that drive the ports in the constraints, and the RVT clock gate of the RTL
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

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

# Estimate wires, and bar RVT, weak cells and the flop without a scan twin
source $platform/setRC.tcl
set_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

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
