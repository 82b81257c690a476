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

# Swap the leaf driver of each register at either end of the spread to the other threshold flavour.
# SLVT and LVT cells share their footprint and pins, so the routing stays as it is: a late leaf
# gets the faster SLVT cell and an early leaf the LVT one.
set skew_target 27.0
set edge_band 2.0
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [core_arrivals]
  set least [lindex $arrivals 0 0]
  set most [lindex $arrivals end 0]
  puts [format "balance round %d: core_clk arrivals %.1f to %.1f ps, spread %.1f ps" $round $least $most [expr {$most - $least}]]
  if {$most - $least <= $skew_target} {
    break
  }
  set changes 0
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival > $least + $edge_band && $arrival < $most - $edge_band} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst getName] in $swapped} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {$arrival >= $most - $edge_band} {
      set new_name [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL]
    } else {
      set new_name [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
    }
    set master [[ord::get_db] findMaster $new_name]
    if {$new_name eq $name || $master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    lappend swapped [$inst getName]
    incr changes
    puts [format "balance: %s %s to %s (register arrival %.1f ps)" [$inst getName] $name $new_name $arrival]
  }
  if {$changes == 0} {
    puts "balance: no leaf left to swap"
    break
  }
}
puts "balance: [llength $swapped] leaf drivers swapped"

write_db $::env(OUT_DIR)/balanced.odb
