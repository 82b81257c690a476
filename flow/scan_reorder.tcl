# Scan chain order along the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc flop_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follow a clock net only through buffers, inverters and clock gates
proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]}
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Count chain hops whose two flops hang on different clock nets
proc cross_hops {} {
  set hops 0
  set links 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[$pin getMTerm] getName] eq "QN" && [is_scan_flop [$pin getInst]]} {
        incr links
        if {[[[$pin getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr hops
        }
      }
    }
  }
  list $links $hops
}

# Sum the scan flops below each clock net, to know where each subtree lies
proc subtree_centre {net} {
  global subtree
  if {[info exists subtree($net)]} {
    return $subtree($net)
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_scan_flop $inst]} {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        lassign [flop_point $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      continue
    }
    if {![is_clock_cell $inst] || [[$pin getMTerm] getName] ni {A CLK}} {
      continue
    }
    set child [output_net $inst]
    if {$child eq "NULL"} {
      continue
    }
    lassign [subtree_centre $child] child_x child_y child_count
    if {$child_count > 0} {
      set sum_x [expr {$sum_x + $child_x * $child_count}]
      set sum_y [expr {$sum_y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  if {$count > 0} {
    set subtree($net) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  } else {
    set subtree($net) [list 0 0 0]
  }
  return $subtree($net)
}

# Walk a clock tree depth first, taking the nearest flop or subtree next, and list its scan flops in that order
proc walk_tree {net} {
  global walk_order walk_point
  set flops {}
  set children {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_scan_flop $inst]} {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        lappend flops [list flop $inst [flop_point $inst]]
      }
      continue
    }
    if {![is_clock_cell $inst] || [[$pin getMTerm] getName] ni {A CLK}} {
      continue
    }
    set child [output_net $inst]
    if {$child eq "NULL"} {
      continue
    }
    lassign [subtree_centre $child] x y count
    if {$count > 0} {
      lappend children [list tree $child [list $x $y]]
    }
  }
  set items [concat $flops $children]
  while {[llength $items] > 0} {
    lassign $walk_point px py
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign [lindex $item 2] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object point
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend walk_order $object
      set walk_point $point
    } else {
      walk_tree $object
    }
  }
}

# Keep a synchronizer's first stage off the end of a chain, since the crossing check reads it as a capture flop
proc end_not_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "a chain holds only synchronizer stages"
}

# Find the net that a chain starts on, behind the scan input's port buffers
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[is_scan_flop [$pin getInst]] && [[$pin getMTerm] getName] eq "SI"} {
        return $net
      }
      set next [output_net [$pin getInst]]
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no scan flop found behind scan_in\[$index\]"
}

lassign [cross_hops] links hops
puts "scan reorder: $links chain links, $hops across clock nets before"

# Order each clock's flops along its tree, starting at the scan ports on the bottom edge
set chains {}
set chain_index 0
foreach {clock count} [list core_clk $core_chains ring_clk $ring_chains] {
  set walk_order {}
  set walk_point [list [expr {[[$block getCoreArea] xMin]}] [expr {[[$block getCoreArea] yMin]}]]
  array unset subtree
  walk_tree [[$block findBTerm $clock] getNet]
  set total [llength $walk_order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $chain_index [end_not_synchronizer [lrange $walk_order $first $last]]]
    incr chain_index
  }
  puts "scan reorder: $clock tree reaches $total scan flops"
}
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
set ordered [tcl::mathop::+ {*}[lmap entry $chains { llength [lindex $entry 1] }]]
if {$ordered != $stitched} {
  error "the clock trees reach $ordered scan flops, and $stitched are stitched"
}

# Find each chain's head and tail before any pin moves
set heads {}
foreach entry $chains {
  lappend heads [chain_head [lindex $entry 0]]
}

# Take every scan input off its net
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}

# Stitch each chain in the new order, and move its output gate beside the new last flop
foreach entry $chains head $heads {
  lassign $entry index chain
  set net $head
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "no scan_out_gate_$index"
  }
  [$gate findITerm A] connect $net
  set last_box [[lindex $chain end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  set length [llength $chain]
  puts "chain $index: $length flops, ends on [[lindex $chain end] getName]"
  if {$length > $max_chain_length} {
    error "chain $index is longer than $max_chain_length flops"
  }
}

# Remove the buffers that drove scan inputs alone and now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_scan_flop $inst] || ![$master isCore]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [string match BUF* [$master getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan reorder: $removed buffers removed that drove nothing"

lassign [cross_hops] links hops
puts "scan reorder: $links chain links, $hops across clock nets after"
