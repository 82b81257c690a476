# Functional ECO on the released layout

set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $bottom_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return "NULL"
}

# Follow a net back through buffers and inverters to the cell that drives it
proc logic_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Record the start layout: its cells, their places and the drivers of every register and gate input
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc is_endpoint {inst} {
  expr {[is_register $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]}
}
proc input_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_endpoint $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        dict set nets "[$inst getName]/[[$pin getMTerm] getName]" [[$pin getNet] getName]
      }
    }
  }
  return $nets
}
set nets_before [input_nets]
puts "start layout: [dict size $start_cells] cells"

# Open the incremental session, then take on the target netlist
open_edits
take_netlist $::env(TARGET)

# List the new cells and the register and gate inputs whose logic changed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name record} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $record 1]]
  }
}
# A start register, gate or macro input changed if its net changed or new logic lies in its cone
set report [open $out_dir/changes.txt w]
set changed_pins [dict create]
dict for {pin net} [input_nets] {
  if {[dict exists $nets_before $pin] && [dict get $nets_before $pin] ne $net} {
    dict set changed_pins $pin 1
  }
}
set nets {}
foreach inst $added {
  if {![is_endpoint $inst]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
}
set seen [dict create]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_endpoint $inst]} {
        dict set changed_pins "[$inst getName]/[[$pin getMTerm] getName]" 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
set changed_registers {}
foreach pin [lsort [dict keys $changed_pins]] {
  set name [file dirname $pin]
  if {[dict exists $start_cells $name]} {
    puts $report "changed input $pin"
    lappend changed_registers $name
  }
}
set changed_registers [lsort -unique $changed_registers]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
  puts $report "removed [lindex $cell 0] [lindex $cell 1] dead after the change"
}
close $report

# Write the cells that the frozen check must allow: those removed, and the new clock sinks
set allowed [open $out_dir/frozen_except.txt w]
foreach cell $removed {
  puts $allowed "removed [string map {\\ {}} [lindex $cell 0]]"
}
foreach inst $added {
  if {[is_register $inst] || [is_gate $inst]} {
    puts $allowed "clock_sink [string map {\\ {}} [$inst getName]]"
  }
}
close $allowed
puts "netlist update: [llength $added] cells added, [llength $removed] removed, [llength $changed_registers] start registers and gates with changed inputs"

# The change may reach only the stop rule, the configuration path and the ring node, and the status beat's
# final flag in the result stage. A gate counts by the registers that it clocks.
set allowed_changes {
  u_ctrl.* u_cdc_config.* u_ring_node.*
  u_result.m_res_tlast* u_result.tail_last* u_result.m_res_tdata?33?* u_result.tail_data?33?*
}
if {[info exists ::env(ECO_ALLOWED_CHANGES)]} {
  set allowed_changes $::env(ECO_ALLOWED_CHANGES)
}
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal]} {
          continue
        } elseif {[is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[is_register $inst]} {
          lappend registers [$inst getName]
        }
      }
    }
    set nets $next
  }
  return $registers
}
set outside 0
foreach name $changed_registers {
  set inst [$block findInst $name]
  set registers [expr {[is_gate $inst] ? [gated_registers $inst] : [list $name]}]
  foreach register $registers {
    set plain [string map {\\ {}} $register]
    set fits 0
    foreach pattern $allowed_changes {
      if {[string match $pattern $plain]} {
        set fits 1
      }
    }
    if {!$fits} {
      puts "changed outside the stop rule: $plain (by $name)"
      incr outside
    }
  }
  puts "changed: $name ([llength $registers] registers)"
}
if {$outside > 0} {
  error "$outside changed registers lie outside the stop rule, the configuration path and the ring node"
}

# Clock each new register and gate from the leaf of the tree that clocks its neighbours
proc clock_leaves {net kind} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach clock_net $nets {
      foreach pin [$clock_net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$pin getMTerm] getName] eq "CLK" && (($kind eq "gate" && [is_gate $inst]) || ($kind eq "register" && [is_register $inst]))} {
          lappend leaves $pin
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# Walk a clock net back through the tree's buffers to the net that a gate or port drives
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# A new register goes beside the nearest start register of its gate's tree, and a new gate beside the nearest
# start gate of its clock's tree, taking that gate's cell, so that each arrives with its neighbours
set clocks_moved 0
foreach inst $added {
  if {![is_register $inst] && ![is_gate $inst]} {
    continue
  }
  set kind [expr {[is_gate $inst] ? "gate" : "register"}]
  set clock_pin [$inst findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  set root_driver [driver_of $root]
  if {$root_driver ne "NULL" && ![dict exists $start_cells [$root_driver getName]]} {
    # A register behind a new gate has only new neighbours
    continue
  }
  set best "NULL"
  set best_distance 0
  foreach leaf [clock_leaves $root $kind] {
    if {![dict exists $start_cells [[$leaf getInst] getName]]} {
      continue
    }
    set gap [distance [centre $inst] [centre [$leaf getInst]]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no start $kind shares the clock tree of [$inst getName]"
  }
  set neighbour [$best getInst]
  if {[$best getNet] ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect [$best getNet]
    incr clocks_moved
  }
  if {$kind eq "gate" && [$inst getMaster] ne [$neighbour getMaster]} {
    $inst swapMaster [$neighbour getMaster]
  }
  puts "clock of [$inst getName] ([[$inst getMaster] getName]) on [[$best getNet] getName], beside [$neighbour getName]"
}
puts "new clock sinks moved onto leaves: $clocks_moved"

# Trace each chain back from its scan output gate to its scan input
proc chain_of {index} {
  set block [ord::get_db_block]
  set gate [$block findInst scan_out_gate_$index]
  set flop [logic_source [[$gate findITerm A] getNet]]
  set chain {}
  while {$flop ne "NULL" && [is_register $flop]} {
    set chain [linsert $chain 0 $flop]
    set flop [logic_source [[$flop findITerm SI] getNet]]
  }
  return $chain
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [expr {[is_gate $driver] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return ""
}

# Put the new flops at the heads of the chains, so that only shift inputs change.
# Core flops go to the shortest chains, nearest head first, until every chain holds the same count or one more.
set chains {}
set lengths {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set chain [chain_of $index]
  lappend chains $chain
  lappend lengths [llength $chain]
}
puts "chain lengths before: $lengths"
set new_flops [dict create core_clk {} ring_clk {}]
foreach inst $added {
  if {[is_register $inst]} {
    dict lappend new_flops [clock_port $inst] $inst
  }
}
if {[dict size $new_flops] != 2} {
  error "new flops on clocks other than core_clk and ring_clk: [dict keys $new_flops]"
}
set heads [dict create]
set core_total 0
for {set index 0} {$index < $core_chains} {incr index} {
  incr core_total [lindex $lengths $index]
}
incr core_total [llength [dict get $new_flops core_clk]]
set floor [expr {$core_total / $core_chains}]
set extra [expr {$core_total % $core_chains}]
set goal {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend goal $floor
}
# The chains that take one more are those already longest, so that fewest flops move
set order [lsort -integer -decreasing -indices [lrange $lengths 0 [expr {$core_chains - 1}]]]
foreach index [lrange $order 0 [expr {$extra - 1}]] {
  lset goal $index [expr {$floor + 1}]
}
set pending [dict get $new_flops core_clk]
set assignment [dict create]
while {[llength $pending] > 0} {
  set best ""
  foreach flop $pending {
    for {set index 0} {$index < $core_chains} {incr index} {
      set have [expr {[lindex $lengths $index] + [llength [dict get [dict merge [dict create $index {}] $assignment] $index]]}]
      if {$have >= [lindex $goal $index]} {
        continue
      }
      set gap [distance [centre $flop] [centre [lindex [lindex $chains $index] 0]]]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $flop $index $gap]
      }
    }
  }
  if {$best eq ""} {
    error "no chain has room for the new flops"
  }
  dict lappend assignment [lindex $best 1] [lindex $best 0]
  set pending [lsearch -all -inline -not -exact $pending [lindex $best 0]]
}
dict set assignment $core_chains [dict get $new_flops ring_clk]

dict for {index flops} $assignment {
  set head [lindex [lindex $chains $index] 0]
  set shift_net [[$head findITerm SI] getNet]
  # Walk from the scan input to the old head, nearest the scan input first
  set flops [lsort -command [list apply {{head a b} {
    expr {[distance [centre $b] [centre $head]] - [distance [centre $a] [centre $head]]}
  }} $head] $flops]
  foreach flop $flops {
    set shift_pin [$flop findITerm SI]
    $shift_pin disconnect
    $shift_pin connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
  }
  set head_pin [$head findITerm SI]
  $head_pin disconnect
  $head_pin connect $shift_net
  puts "chain $index: [llength $flops] new flops ahead of [$head getName]"
}
set lengths {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set chain [chain_of $index]
  lappend lengths [llength $chain]
  puts "chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]"
}
set core_lengths [lsort -integer [lrange $lengths 0 [expr {$core_chains - 1}]]]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  error "core chains differ by more than one flop: $lengths"
}

# Hold every start cell in place, so that only new cells are placed and fillers give way
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![is_filler $inst]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}

# Place the new cells and route the changed nets
set result [finish_edits]
puts "placed and routed: $result"

# Repair setup and hold on the touched paths, with the margins of the routed repair; start cells stay as they are
repair_routed_misses 5 10

# Fill the gaps that the new cells and the removed ones left
filler_placement [concat {*}[lmap flavour {L SL R} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# Check that no start cell moved, then free the start cells again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] location master status
  if {[$inst getLocation] ne $location} {
    puts "moved: $name from $location to [$inst getLocation]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "resized: $name from $master to [[$inst getMaster] getName]"
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
if {$moved > 0} {
  error "$moved start cells moved"
}
puts "start cells moved: 0"

check_routes $out_dir/drc.rpt
puts "antenna violations: [check_antennas]"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $out_dir/$::env(TOP).odb
write_def $out_dir/$::env(TOP).def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$::env(TOP).v

extract_routed
write_spef $out_dir/$::env(TOP).spef
report_corners "functional eco"

# Time every path of each leaf that took new sinks, since their clock now comes later
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || (![is_register $inst] && ![is_gate $inst])} {
    continue
  }
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
}
foreach leaf [lsort [dict keys $leaves]] {
  set net [$block findNet $leaf]
  set count 0
  set setup ""
  set hold ""
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![is_register $inst]} {
      continue
    }
    incr count
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] ni {D SI QN}} {
        continue
      }
      set sta_pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {$sta_pin eq ""} {
        continue
      }
      set late [get_property $sta_pin slack_max]
      set early [get_property $sta_pin slack_min]
      if {$late ne "INF" && ($setup eq "" || $late < $setup)} {
        set setup $late
      }
      if {$early ne "INF" && ($hold eq "" || $early < $hold)} {
        set hold $early
      }
    }
  }
  puts [format "leaf %s: %d registers, worst setup %s ps, worst hold %s ps" $leaf $count $setup $hold]
}
report_clock_skew -digits 1
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
