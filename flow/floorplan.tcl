# Outline, macros, pins, rows and taps

source flow/setup.tcl
source flow/scan_swap.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Size the core from the scan netlist and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($aspect_ratio * $core_width / $row_height)}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Keep the released outline, so that chip integration keeps its abstract
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  puts [format "core held at %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Find the SRAMs by master and name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master named $pattern, found [llength $found]"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set bin_buffers [find_macros fakeram_256x128 *bin_buf* 4]
set decision_buffers [find_macros fakeram_256x128 *dec_buf* 2]
set matrix_store [find_macros fakeram_256x128 *mat_store* 1]
set scratch [find_macros fakeregfile_64x64 * 1]

set macro_width 16.720
set macro_height 84.000
set scratch_height 28.000

# Snap x to the site grid and y to the M4 pitch, so that the SRAM pins sit on tracks
proc snap {value step} {
  expr {$step * round($value / $step)}
}
set column_height [expr {2 * $macro_height}]
if {$column_height > $core_height} {
  error "core height $core_height um holds no column of two SRAMs"
}
set x_bin_west $core_x0
set x_bin_east [snap [expr {$core_x0 + $macro_width + $bin_channel}] $site_width]
set x_matrix [snap [expr {$core_x1 - $result_band - $macro_width}] $site_width]
set x_decision [snap [expr {$x_matrix - $solver_band - $macro_width}] $site_width]
set lane_zone [expr {$x_decision - $x_bin_east - $macro_width}]
if {$lane_zone < 2 * ($pin_channel + $macro_halo)} {
  error "the lane zone between the SRAM columns is only $lane_zone um wide"
}
set y_lower [snap $core_y0 0.048]
# Keep two halos between stacked SRAMs, because the router cannot reach the pins at their facing edges where they abut
set y_upper [snap [expr {$core_y0 + $macro_height + 2 * $macro_halo}] 0.048]
set y_matrix [snap [expr {$core_y0 + ($core_height - $macro_height - $scratch_height) / 2 + $scratch_height}] 0.048]
set y_scratch [expr {0.048 * floor(($y_matrix - $scratch_height) / 0.048)}]

# Place bin buffers, west column mirrored so that its pins face the channel
set macro_plan {}
lappend macro_plan [list [lindex $bin_buffers 0] $x_bin_west $y_upper MY]
lappend macro_plan [list [lindex $bin_buffers 1] $x_bin_west $y_lower MY]
lappend macro_plan [list [lindex $bin_buffers 2] $x_bin_east $y_upper R0]
lappend macro_plan [list [lindex $bin_buffers 3] $x_bin_east $y_lower R0]

# Place decision buffers, pins west toward the lanes
lappend macro_plan [list [lindex $decision_buffers 0] $x_decision $y_upper R0]
lappend macro_plan [list [lindex $decision_buffers 1] $x_decision $y_lower R0]

# Place matrix store and scratch beside the solver
lappend macro_plan [list $matrix_store $x_matrix $y_matrix R0]
lappend macro_plan [list $scratch $x_matrix $y_scratch R0]

foreach entry $macro_plan {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%-40s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# Check that every macro is legal
set core [$block getCoreArea]
set boxes {}
foreach entry $macro_plan {
  lassign $entry inst x y orientation
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$inst getOrient] ne $orientation} {
    error "$name is [$inst getOrient], not $orientation"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros placed: [llength $boxes]"

# Keep placement out of the halos
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $macro_plan {
  set inst [lindex $entry 0]
  $inst setHalo $halo $halo $halo $halo
}

# Put every signal pin where release 1.1 placed it, so that the abstract stays as chip integration has it.
# Release 1.1 placed them by interface with the pin placer: the bin bits beside their buffers on the west edge,
# results east, the ring north, and the clock, reset and scan ports south with core_clk at the middle.
source flow/pins.tcl
set tech [[ord::get_db] getTech]
set pinned 0
foreach {name layer x0 y0 x1 y1} $released_pins {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "released pin $name is no port of the block"
  }
  foreach old [$term getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
  incr pinned
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    error "port [$term getName] has no released pin"
  }
}
puts "pins placed as released: $pinned"

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
check_constrained

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
