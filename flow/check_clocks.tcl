# Clock trees and utilization of the final layout

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set misses 0

# Print one limit with its figure, and count it if missed
proc judge {name ok figure} {
  if {$ok} {
    puts [format "ok    %-24s %s" $name $figure]
  } else {
    incr ::misses
    puts [format "MISS  %-24s %s" $name $figure]
  }
}

# Read the final layout at one corner
set final_title "clocks check"
source flow/read_final.tcl

# Time the design, so that every clock pin has its arrival
report_worst_slack -max -digits 1

# Measure each tree at the flops' clock pins, midway between early and late
# Macros are left out, because their pins hang behind gates of their own and are balanced apart.
# The derates are 0.95 and 1.05, so the midway arrival is the tree's own delay, and the late figures are printed beside it.
foreach clock {core_clk ring_clk} {
  set rise [[sta::find_clock $clock] time rise]
  set arrivals {}
  set late_arrivals {}
  set lost 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "NULL" && [string first " $clock " " [$path tag] "] >= 0} {
        lappend times [expr {([$path arrival] - $rise) * 1e12}]
      }
    }
    if {[llength $times] != 2} {
      incr lost
      continue
    }
    lappend arrivals [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    lappend late_arrivals [lindex $times 1]
  }
  if {[llength $arrivals] == 0 || $lost > 0} {
    error "$clock reaches [llength $arrivals] flop clock pins with an arrival and $lost without one"
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set late_mean [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]
  set late_skew [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
  puts "clock $clock corner $corner registers [llength $arrivals]"
  puts [format "clock %s insertion_mean_ps %.1f" $clock $mean]
  puts [format "clock %s insertion_min_ps %.1f" $clock $least]
  puts [format "clock %s insertion_max_ps %.1f" $clock $most]
  puts [format "clock %s skew_ps %.1f" $clock [expr {$most - $least}]]
  puts [format "clock %s late_insertion_mean_ps %.1f" $clock $late_mean]
  puts [format "clock %s late_skew_ps %.1f" $clock $late_skew]
  set skew($clock) [expr {$most - $least}]
  set insertion($clock) $mean
}

# Sum standard cells, taps and macros over the core, fillers left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_area <= 0 || $used <= 0} {
  error "no core area or no cells in $::env(FINAL_DEF)"
}
set utilization [expr {100 * $used / $core_area}]
puts [format "core area_um2 %.1f" $core_area]
puts [format "core cell_area_um2 %.1f" $used]
puts [format "core utilization_pct %.2f" $utilization]

# Hold the figures to the limits
set skew_limit [expr {[info exists ::env(MAX_CORE_SKEW_PS)] ? $::env(MAX_CORE_SKEW_PS) : 30}]
set insertion_limit [expr {[info exists ::env(MAX_CORE_INSERTION_PS)] ? $::env(MAX_CORE_INSERTION_PS) : 400}]
set utilization_limit [expr {[info exists ::env(MAX_UTILIZATION_PCT)] ? $::env(MAX_UTILIZATION_PCT) : 70}]
set ring_skew_limit [expr {[info exists ::env(MAX_RING_SKEW_PS)] ? $::env(MAX_RING_SKEW_PS) : 30}]
judge "core_clk skew" [expr {$skew(core_clk) <= $skew_limit}] \
  [format "%.1f ps at %s (at most %s)" $skew(core_clk) $corner $skew_limit]
judge "ring_clk skew" [expr {$skew(ring_clk) <= $ring_skew_limit}] \
  [format "%.1f ps at %s (at most %s)" $skew(ring_clk) $corner $ring_skew_limit]
judge "core_clk insertion" [expr {$insertion(core_clk) <= $insertion_limit}] \
  [format "%.1f ps mean at %s (at most %s)" $insertion(core_clk) $corner $insertion_limit]
judge "utilization" [expr {$utilization <= $utilization_limit}] \
  [format "%.2f%% (at most %s)" $utilization $utilization_limit]

if {$misses} {
  puts "clocks check: FAIL, $misses limits missed"
  exit 1
}
puts "clocks check: PASS"
