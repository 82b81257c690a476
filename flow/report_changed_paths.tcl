# Worst paths through the nets that a metal-only change touched

set ::final_title "changed paths"
source flow/read_final.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set delay [expr {$corner eq "ff" ? "min" : "max"}]

# Read the touched nets, leaving out the spares' ties, which carry no path
set nets {}
set channel [open $::env(CHANGED_NETS)]
while {[gets $channel name] >= 0} {
  if {$name ne "" && ![string match spare_*_inputs $name]} {
    lappend nets $name
  }
}
close $channel
if {[llength $nets] == 0} {
  error "changed paths: no nets in $::env(CHANGED_NETS)"
}

# Time the worst path through each net
set rows {}
set unconstrained {}
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "changed paths: net $name is not in the layout"
  }
  set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend unconstrained $name
    continue
  }
  set end [lindex $ends 0]
  lappend rows [list [get_property $end slack] $name [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# Report them from the worst
set rows [lsort -real -index 0 $rows]
puts [format "changed paths: %s at %s, %d nets timed, %d without a timed path" \
  [expr {$delay eq "max" ? "setup" : "hold"}] $corner [llength $rows] [llength $unconstrained]]
puts [format "%10s  %-32s  %-48s  %s" "slack ps" net startpoint endpoint]
foreach row $rows {
  lassign $row slack name start end
  puts [format "%10.1f  %-32s  %-48s  %s" $slack $name $start $end]
}
foreach name $unconstrained {
  puts "no timed path: $name"
}
set worst [lindex $rows 0]
report_checks -path_delay $delay -through [get_nets [lindex $worst 1]] -format full_clock_expanded -digits 1
puts "changed paths: worst [format %.1f [lindex $worst 0]] ps through [lindex $worst 1]"
