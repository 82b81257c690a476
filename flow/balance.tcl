# Leaf balance of the core clock tree at the slow corner

set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]

# Time the routed wires
extract_routed
report_worst_slack -max -digits 1

# Take each core_clk register's arrival midway between early and late, as the clock check does
proc core_arrivals {} {
  set rise [[sta::find_clock core_clk] time rise]
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set sum 0.0
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      set sum [expr {$sum + [$path arrival] - $rise}]
    }
    lappend arrivals [list [expr {$sum / 2 * 1e12}] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

# Find the clock pins of the registers below a tree cell, through buffers and clock gates
proc registers_below {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set found {}
  foreach pin [[[$inst findITerm $output] getNet] getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set load [$pin getInst]
    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]] && [[$pin getMTerm] getName] in {A CLK}} {
      lappend found {*}[registers_below $load]
    } else {
      lappend found "[$load getName]/[[$pin getMTerm] getName]"
    }
  }
  return $found
}

# Find the tree cell that drives a tree cell, or NULL at a port or a cell that is no buffer or gate
proc tree_parent {inst} {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set driver [[[$inst findITerm $input] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Swap the leaf driver of each register at either end of the spread to the other threshold flavour.
# SLVT and LVT cells share their footprint and pins, so the routing stays as it is: a late leaf
# gets the faster SLVT cell and an early leaf the LVT one. Where the leaf was swapped already, the swap
# climbs the tree to the first cell whose registers all lie on the same side of the median, so that a late
# branch, such as the delay chain to the free-running registers, moves as a whole.
set skew_target 27.0
set edge_band 2.0
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [core_arrivals]
  set least [lindex $arrivals 0 0]
  set most [lindex $arrivals end 0]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  puts [format "balance round %d: core_clk arrivals %.1f to %.1f ps, spread %.1f ps" $round $least $most [expr {$most - $least}]]
  if {$most - $least <= $skew_target} {
    break
  }
  set arrival_of [dict create]
  foreach entry $arrivals {
    dict set arrival_of [string map {\\ {}} [get_full_name [lindex $entry 1]]] [lindex $entry 0]
  }
  set changes 0
  set round_swapped {}
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival > $least + $edge_band && $arrival < $most - $edge_band} {
      continue
    }
    set late [expr {$arrival >= $most - $edge_band}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]

    # One swap a branch a round, so that a branch is not swapped at every level at once
    while {$inst ne "NULL"} {
      if {[$inst getName] in $round_swapped} {
        set inst NULL
        break
      }
      set name [[$inst getMaster] getName]
      if {$late} {
        set new_name [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL]
      } else {
        set new_name [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
      }
      if {[$inst getName] ni $swapped && $new_name ne $name && [[ord::get_db] findMaster $new_name] ne "NULL"} {
        break
      }
      set inst [tree_parent $inst]
      if {$inst eq "NULL"} {
        break
      }

      # Climb only while every register below stays on this side of the median
      set same_side 1
      foreach below [registers_below $inst] {
        set below [string map {\\ {}} $below]
        if {![dict exists $arrival_of $below]} {
          continue
        }
        set below_arrival [dict get $arrival_of $below]
        if {($late && $below_arrival < $median) || (!$late && $below_arrival > $median)} {
          set same_side 0
          break
        }
      }
      if {!$same_side} {
        set inst NULL
      }
    }
    if {$inst eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new_name]
    lappend swapped [$inst getName]
    lappend round_swapped [$inst getName]
    incr changes
    puts [format "balance: %s %s to %s (register arrival %.1f ps)" [$inst getName] $name $new_name $arrival]
  }
  if {$changes == 0} {
    puts "balance: no tree cell left to swap"
    break
  }
}
puts "balance: [llength $swapped] tree cells swapped"

# Delay the early branches that no swap can slow any more, since LVT is the slowest flavour in use. Each leaf
# driver whose registers all lie early, below the median and more than the skew target ahead of the latest, gets one
# LVT buffer ahead of its clock input, placed beside it and routed in an edit session.
set arrivals [core_arrivals]
set least [lindex $arrivals 0 0]
set most [lindex $arrivals end 0]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
if {$most - $least > $skew_target} {
  set arrival_of [dict create]
  foreach entry $arrivals {
    dict set arrival_of [string map {\\ {}} [get_full_name [lindex $entry 1]]] [lindex $entry 0]
  }
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delayed {}
  open_edits
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival >= $most - $skew_target} {
      break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst getName] in $delayed} {
      continue
    }
    set all_early 1
    foreach below [registers_below $inst] {
      set below [string map {\\ {}} $below]
      if {[dict exists $arrival_of $below] && [dict get $arrival_of $below] > $median} {
        set all_early 0
        break
      }
    }
    if {!$all_early} {
      continue
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [$delay_master getName] -load_pins [get_pins [get_full_name [get_cells -of_objects $driver]]/$input] \
      -buffer_name balance_delay -net_name balance_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend delayed [$inst getName]
    puts [format "balance: delay ahead of %s (register arrival %.1f ps)" [$inst getName] $arrival]
  }
  finish_edits
  extract_routed
  set arrivals [core_arrivals]
  puts [format "balance: %d delays, core_clk arrivals %.1f to %.1f ps, spread %.1f ps" [llength $delayed] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}

write_db $::env(OUT_DIR)/balanced.odb
