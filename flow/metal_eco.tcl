# Metal-only ECO on the released layout

set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
set reach [expr {round([expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 90}] * $dbu)}]

# Index the cells by name, without the netlist's escapes
set cell_of [dict create]
foreach inst [$block getInsts] {
  dict set cell_of [string map {\\ {}} [$inst getName]] $inst
}

# Find a cell by its exact name, or the one register whose name before the '$' of its kind matches
proc cell {name} {
  global cell_of
  if {[dict exists $cell_of $name]} {
    return [dict get $cell_of $name]
  }
  set found [dict keys $cell_of "[string map {\[ \\[ \] \\] * \\* ? \\?} $name]\$*"]
  if {[llength $found] != 1} {
    error "metal eco: [llength $found] cells match $name"
  }
  return [dict get $cell_of [lindex $found 0]]
}

proc pin {inst name} {
  set term [$inst findITerm $name]
  if {$term eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $name"
  }
  return $term
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "metal eco: pin $name of [$inst getName] is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "metal eco: net [$net getName] has no driving cell"
}

# Walk from a net up through its drivers: each step names the expected master and the input pin to take
proc trace_net {net steps} {
  set start [$net getName]
  foreach {master input} $steps {
    set inst [driver_of $net]
    if {![string match $master [[$inst getMaster] getName]]} {
      error "metal eco: [$net getName] on the way from $start is driven by [[$inst getMaster] getName], not $master"
    }
    set net [pin_net $inst $input]
  }
  return $net
}

proc trace {register pin_name steps} {
  return [trace_net [pin_net [cell $register] $pin_name] $steps]
}

# The clock gate behind a register, through the tree's buffers
proc clock_gate_of {register} {
  set net [pin_net [cell $register] CLK]
  while 1 {
    set inst [driver_of $net]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      error "metal eco: the clock of $register comes from $master"
    }
    set net [pin_net $inst A]
  }
}

# Functional loads of a net, leaving out the scan inputs of the chains
proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI"} {
      lappend loads $term
    }
  }
  return $loads
}

proc place_of {inst} {
  return [$inst getLocation]
}

proc net_places {net} {
  set places {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend places [place_of [$term getInst]]
    }
  }
  return $places
}

# Free spare gates by function
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z0-9]+_[0-9]+_([a-z]+)[0-9]*_[0-9]+$} [$inst getName]]} {
    continue
  }
  if {![regexp {^(INV|BUF|NAND2|NOR2|AOI22|OAI22|AND2|OR2|XOR2|XNOR2)x} [[$inst getMaster] getName] -> function]} {
    continue
  }
  dict lappend free $function $inst
}
set used {}
set new_nets {}
set touched_nets [dict create]
set input_pins {
  INV {A} BUF {A} NAND2 {A B} NOR2 {A B} AND2 {A B} OR2 {A B} XOR2 {A B} XNOR2 {A B}
  AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Take the nearest free spare of a function to the middle of the given places
proc take_spare {function name places} {
  global free reach dbu
  if {[llength $places] == 0} {
    error "metal eco: gate $name has no place to aim at"
  }
  set x [expr {([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]]) / [llength $places]}]
  set y [expr {([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]]) / [llength $places]}]
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    error [format "metal eco: no free %s spare within %.0f um of (%.1f, %.1f) for gate %s" \
      $function [expr {double($reach) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  }
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
  return $best
}

# Join a spare gate of a function into the given nets and return its new output net
# With -at, aim at the given cells instead of the inputs' drivers
proc gate {function name args} {
  global block input_pins used new_nets
  set places {}
  if {[lindex $args 0] eq "-at"} {
    foreach target [lindex $args 1] {
      lappend places [place_of [cell [string map {\\ {}} $target]]]
    }
    set args [lrange $args 2 end]
  }
  set pins [dict get $input_pins $function]
  if {[llength $args] != [llength $pins]} {
    error "metal eco: gate $name of $function takes [llength $pins] inputs"
  }
  if {[llength $places] == 0} {
    foreach net $args {
      lappend places {*}[net_places $net]
    }
  }
  set inst [take_spare $function $name $places]
  $inst setDoNotTouch 0
  foreach pin_name $pins net $args {
    move_pin [pin $inst $pin_name] $net
  }
  set output [odb::dbNet_create $block eco_$name]
  [pin $inst Y] connect $output
  touch $output
  lappend new_nets $output
  lappend used [list [$inst getName] [[$inst getMaster] getName] $name [$output getName]]
  return $output
}

# Move a cell's input from its net to another; the spares' tie nets are held only while nothing edits them
proc move_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $term disconnect
    touch $old
  }
  $term connect $net
  touch $net
}

# Move every functional load of a net to another
proc move_loads {from to} {
  foreach term [loads_of $from] {
    move_pin $term $to
  }
}

# Leave a cell dead, placed, with its output disconnected
proc leave_dead {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [loads_of $net]] > 0} {
        error "metal eco: [$inst getName] still drives [llength [loads_of $net]] loads on [$net getName]"
      }
      $term disconnect
      touch $net
    }
  }
  lappend ::dead [$inst getName]
}
set dead {}

# Use a spare flop: its input from a net; returns its output, which the chain's next flop also reads
proc flop {spare name input} {
  global used
  set inst [cell $spare]
  move_pin [pin $inst D] $input
  set output [pin_net $inst QN]
  touch $output
  lappend used [list [$inst getName] [[$inst getMaster] getName] $name [$output getName]]
  return $output
}

# Give a cluster's clock gate a new enable
proc gate_enable {cluster name net} {
  global used
  set inst [cell spare_${cluster}_gate]
  move_pin [pin $inst ENA] $net
  lappend used [list [$inst getName] [[$inst getMaster] getName] $name [[[pin $inst GCLK] getNet] getName]]
}

# Open an incremental global route ahead of the edits, then make them
global_route -start_incremental
source $::env(EDITS)

# Hold the spares' ties and the used spares again
foreach net [$block getNets] {
  if {[string match spare_*_inputs [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach entry $used {
  set inst [cell [lindex $entry 0]]
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Mapping by function and cluster
set by_function [dict create]
set by_cluster [dict create]
foreach entry $used {
  lassign $entry spare master
  regexp {^spare_([a-z0-9]+_[0-9]+)_([a-z]+[0-9]*)} $spare -> cluster function
  dict incr by_function $function
  dict incr by_cluster $cluster
}
puts "metal eco: [llength $used] spare cells used, [llength $dead] cells left dead, [dict size $touched_nets] nets touched"
foreach function [lsort [dict keys $by_function]] {
  puts [format "metal eco: function %-6s %3d" $function [dict get $by_function $function]]
}
foreach cluster [lsort -dictionary [dict keys $by_cluster]] {
  puts [format "metal eco: cluster %-10s %3d" $cluster [dict get $by_cluster $cluster]]
}
set report [open $out_dir/used_spares.csv w]
puts $report "name,master,cluster,function,net"
foreach entry $used {
  lassign $entry spare master function net
  regexp {^spare_([a-z0-9]+_[0-9]+)_} $spare -> cluster
  puts $report "$spare,$master,$cluster,$function,$net"
}
close $report

# Spares left by unit and clock: gates by function, and flops with whether their gate kept its unit's enable
set used_names [lmap entry $used { lindex $entry 0 }]
set left [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z]+)} [$inst getName] -> unit index kind] || $kind eq "tie" ||
      [$inst getName] in $used_names} {
    continue
  }
  set clock [expr {$unit eq "ring" ? "ring_clk" : "core_clk"}]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set kind [expr {"spare_${unit}_${index}_gate" in $used_names ? "flop, gate re-used" : "flop"}]
  } elseif {[regexp {^(INV|BUF|NAND2|NOR2|AOI22|OAI22|AND2|OR2|XOR2|XNOR2|TIEHI|TIELO)x} $master -> function]} {
    set kind $function
  } else {
    continue
  }
  dict lappend left "$unit $clock" $kind
}
set left_out [open $out_dir/spares_left.txt w]
puts $left_out "unit clock function count"
foreach key [lsort -dictionary [dict keys $left]] {
  set counts [dict create]
  foreach kind [dict get $left $key] {
    dict incr counts $kind
  }
  foreach kind [lsort [dict keys $counts]] {
    puts $left_out "$key {$kind} [dict get $counts $kind]"
  }
}
close $left_out

# Time the edits on the placed spares, before any route: setup at SS and hold at FF through the touched nets.
# The spares' ties carry no path and are left out.
set timed_nets [get_nets [lsearch -all -inline -not [dict keys $touched_nets] spare_*_inputs]]
estimate_parasitics -placement
report_corners "placed spares"
report_checks -path_delay max -scene ss -through $timed_nets -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -through $timed_nets -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
if {[info exists ::env(STOP_AFTER_MAPPING)]} {
  exit
}

# Route the touched nets again: their old wires go, and the global route closes over them.
# The new nets keep twice the spacing, because a long one laid beside a weakly driven clock net of the tree
# delayed 156 sinks by 11 ps through coupling.
create_ndr -name eco_spacing -spacing *2
foreach net $new_nets {
  assign_ndr -ndr eco_spacing -net [$net getName]
}
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $max_signal_layer \
  -verbose 0
check_routes $out_dir/drc.rpt
puts "antenna violations: [check_antennas]"

# Give M8 and M9 their resistance, which the platform leaves out, so that the drop analysis runs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write the layout, its netlist and the touched nets
write_db $out_dir/$::env(TOP).odb
write_def $out_dir/$::env(TOP).def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$::env(TOP).v
set nets_out [open $out_dir/changed_nets.txt w]
foreach name [lsort -dictionary [dict keys $touched_nets]] {
  puts $nets_out $name
}
close $nets_out

# Extract and report the timing, and the changed paths
extract_routed
write_spef $out_dir/$::env(TOP).spef
report_corners "metal eco"
report_clock_skew -digits 1
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
report_checks -path_delay max -scene ss -through $timed_nets -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -through $timed_nets -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
