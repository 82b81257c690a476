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

# Read the spares that a metal-only change uses, when it gives a list
# Without a list the columns stay as release 1.3 wrote them, so that its views do not change.
set used_list [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set used [dict create]
if {$used_list} {
  set file [open $::env(USED_SPARES)]
  set header [gets $file]
  if {$header ne "name,master,cluster,function,net"} {
    error "$::env(USED_SPARES) starts with '$header', not name,master,cluster,function,net"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5 || "" in $fields || [string first \" $line] >= 0} {
      error "unparsed line in $::env(USED_SPARES): $line"
    }
    set name [lindex $fields 0]
    if {[dict exists $used $name]} {
      error "spare $name is listed twice in $::env(USED_SPARES)"
    }
    dict set used $name [lrange $fields 1 end]
  }
  close $file
  if {[dict size $used] == 0} {
    error "no used spare in $::env(USED_SPARES)"
  }
}

# Write one line a spare cell, and count cells and area by unit and by clock
set out [open $::env(OUT_CSV) w]
puts $out "name,master,x_um,y_um,orientation,clock,unit,cluster,enable_net[expr {$used_list ? {,used,function} : {}}]"
set by_unit [dict create]
set by_clock [dict create]
set used_by_master [dict create]
set area 0.0
foreach entry [lsort -dictionary -index 0 [lmap entry $spares { list [[lindex $entry 0] getName] {*}$entry }]] {
  lassign $entry name inst unit index function
  if {![dict exists $clusters ${unit}_$index]} {
    error "spare $name has no cluster gate"
  }
  lassign [dict get $clusters ${unit}_$index] clock enable
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set row [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s_%d,%s" $name [$master getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient] $clock $unit $unit $index $enable]

  # Mark a used spare after checking its master, its cluster and its output net against the layout
  if {$used_list && [dict exists $used $name]} {
    lassign [dict get $used $name] listed_master listed_cluster new_function listed_net
    set output_net ""
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
        set output_net [[$pin getNet] getName]
      }
    }
    if {$listed_master ne [$master getName] || $listed_cluster ne "${unit}_$index" || $listed_net ne $output_net} {
      error "used spare $name is listed as $listed_master in $listed_cluster driving $listed_net,\
        the layout has [$master getName] in ${unit}_$index driving '$output_net'"
    }
    append row ",yes,$new_function"
    dict incr used_by_master [$master getName]
    dict unset used $name
  } elseif {$used_list} {
    append row ",no,"
  }
  puts $out $row
  dict incr by_unit $unit
  dict incr by_clock $clock
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $out
if {[dict size $used] > 0} {
  error "used spares not in the layout: [dict keys $used]"
}
dict for {unit count} $by_unit {
  puts "spare list: $unit $count cells"
}
dict for {clock count} $by_clock {
  puts "spare list: $clock $count cells"
}
if {$used_list} {
  dict for {name count} $used_by_master {
    puts "spare list: used $name $count"
  }
  puts "spare list: [tcl::mathop::+ {*}[dict values $used_by_master]] spares used, from $::env(USED_SPARES)"
}
puts [format "spare list: %d cells in %d clusters, %.1f um2, %s" [llength $spares] [dict size $clusters] $area $::env(OUT_CSV)]
