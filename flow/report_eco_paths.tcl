# Worst paths through the cells that an ECO added

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set final_title "eco paths"
source flow/read_final.tcl

# Find every added cell that the ECO's list names
set cells {}
set names 0
set list_file [open $::env(ECO_CHANGES)]
foreach line [split [read $list_file] \n] {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  incr names
  lappend cells {*}[get_cells -quiet [lindex $line 1]]
}
close $list_file
if {$names == 0 || [llength $cells] != $names} {
  error "found [llength $cells] of the $names added cells"
}
puts "eco paths: $names added cells"

# Setup at the slow corners and hold at the fast one, each end once
set delay [expr {$corner eq "ff" ? "min" : "max"}]
report_checks -through $cells -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -through $cells -path_delay $delay -format full_clock_expanded -digits 1
