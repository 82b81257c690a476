# Spare cell list

source flow/clock_port.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each cluster's clock gate, its clock and the enable that it taps
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> unit index function]} {
    continue
  }
  lappend spares [list $inst $unit $index $function]
  if {$function eq "gate"} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set enable [[$inst findITerm ENA] getNet]
    if {$clock eq "" || $enable eq "NULL"} {
      error "spare gate [$inst getName] has no clock or no enable"
    }
    dict set clusters ${unit}_$index [list $clock [$enable getName]]
  }
}
if {[llength $spares] == 0} {
  error "no spare cells in the layout"
}

# Write one line a spare cell, and count cells and area by unit and by clock
set out [open $::env(OUT_CSV) w]
puts $out "name,master,x_um,y_um,orientation,clock,unit,cluster,enable_net"
set by_unit [dict create]
set by_clock [dict create]
set area 0.0
foreach entry [lsort -dictionary -index 0 [lmap entry $spares { list [[lindex $entry 0] getName] {*}$entry }]] {
  lassign $entry name inst unit index function
  if {![dict exists $clusters ${unit}_$index]} {
    error "spare $name has no cluster gate"
  }
  lassign [dict get $clusters ${unit}_$index] clock enable
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s_%d,%s" $name [$master getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient] $clock $unit $unit $index $enable]
  dict incr by_unit $unit
  dict incr by_clock $clock
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $out
dict for {unit count} $by_unit {
  puts "spare list: $unit $count cells"
}
dict for {clock count} $by_clock {
  puts "spare list: $clock $count cells"
}
puts [format "spare list: %d cells in %d clusters, %.1f um2, %s" [llength $spares] [dict size $clusters] $area $::env(OUT_CSV)]
