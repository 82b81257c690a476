# Spare cells by unit

source flow/clock_port.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Units, found by the name prefixes of their registers and SRAMs, each with the clock gate whose enable its spares tap
# The matrix arbiter holds no register, so its cells are those that feed the matrix store.
set units {
  lane0   {g_lane[0].}                                        g_lane_gate[0].u_lane_gate.u_icg
  lane1   {g_lane[1].}                                        g_lane_gate[1].u_lane_gate.u_icg
  lane2   {g_lane[2].}                                        g_lane_gate[2].u_lane_gate.u_icg
  accum   {u_accum.}                                          u_accum_gate.u_icg
  coef    {u_coef_bcast.}                                     u_coef_gate.u_icg
  solver  {u_solver. u_scratch.}                              u_solver_gate.u_icg
  ingest  {u_ingest. u_bin_buf[}                              u_ingest_gate.u_icg
  fetch   {u_bin_fetch.}                                      u_fetch_gate.u_icg
  result  {u_result.}                                         u_root_gate.u_icg
  store   {u_decision_store. u_dec_buf[}                      u_store_gate.u_icg
  arbiter {u_mat_store.}                                      u_root_gate.u_icg
  ctrl    {u_ctrl.}                                           u_ctrl_gate.u_icg
  cdc     {u_cdc_config. u_cdc_status. u_core_reset_sync. wake$ tready$} u_root_gate.u_icg
  ring    {u_ring_node. u_ring_reset_sync.}                   {}
}
set cells_per_cluster 2000

# Cluster contents: master, count and function name
set standard_gates {
  INVx1_ASAP7_75t_L 2 inv1   INVx3_ASAP7_75t_L 2 inv3   BUFx2_ASAP7_75t_L 2 buf2   BUFx4_ASAP7_75t_L 2 buf4
  NAND2x1_ASAP7_75t_L 2 nand2 NOR2x1_ASAP7_75t_L 2 nor2 AOI22x1_ASAP7_75t_L 1 aoi22 OAI22x1_ASAP7_75t_L 1 oai22
  AND2x2_ASAP7_75t_L 1 and2  OR2x2_ASAP7_75t_L 1 or2    XOR2x1_ASAP7_75t_L 2 xor2  XNOR2x1_ASAP7_75t_L 2 xnor2
  TIEHIx1_ASAP7_75t_L 1 tiehi TIELOx1_ASAP7_75t_L 1 tielo
}
set control_gates {
  NAND2x1_ASAP7_75t_L 2 nand2 NOR2x1_ASAP7_75t_L 2 nor2 AOI22x1_ASAP7_75t_L 1 aoi22 OAI22x1_ASAP7_75t_L 1 oai22
  XOR2x1_ASAP7_75t_L 2 xor2  XNOR2x1_ASAP7_75t_L 1 xnor2
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {master count function} [concat $standard_gates $control_gates] {
  if {[$db findMaster $master] eq "NULL"} {
    error "no master $master for the spare cells"
  }
}

# Label the registers and SRAMs of each unit
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
set unit_of [dict create]
set ring_side_cdc 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit prefixes gate} $units {
    set found 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set found 1
        break
      }
    }
    if {!$found} {
      continue
    }

    # The crossings' ring side belongs with the ring node
    if {$unit eq "cdc" && ![[$inst getMaster] isBlock]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_port [$clock_pin getNet]] eq "ring_clk"} {
        set unit ring
        incr ring_side_cdc
      }
    }
    dict set unit_of $inst $unit
    break
  }
}
puts "spares: crossing registers on ring_clk given to the ring: $ring_side_cdc"

# Give each gate to the unit of the nearest register or SRAM that it feeds, walking the fan-in cones together
set front [dict keys $unit_of]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of $inst]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {CLK clk rclk wclk}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $unit_of $source] || [is_register $source]} {
        continue
      }
      dict set unit_of $source $unit
      lappend next $source
    }
  }
  set front $next
}

# Collect each unit's cells with their places
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $unit_of $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend unit_cells [dict get $unit_of $inst] [list $inst $x $y]
}

# Split a unit's cells into regions of equal count, cutting across the longer side each time
proc split_regions {cells count} {
  if {$count <= 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set cells [lsort -integer -index $axis $cells]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $cells] * $first_count / $count}]
  return [concat [split_regions [lrange $cells 0 [expr {$cut - 1}]] $first_count] \
                 [split_regions [lrange $cells $cut end] [expr {$count - $first_count}]]]
}

# Take the region's cell nearest its centroid as the cluster's place, so that no cluster lands on an SRAM
proc region_middle {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 1]}]
    set sum_y [expr {$sum_y + [lindex $cell 2]}]
  }
  set mean_x [expr {$sum_x / [llength $cells]}]
  set mean_y [expr {$sum_y / [llength $cells]}]
  set best {}
  set best_distance {}
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 1] - $mean_x) + abs([lindex $cell 2] - $mean_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [lrange $cell 1 2]
    }
  }
  return $best
}

# Find the ring_clk clock gate nearest a place that opens in reset, since the ring node has no gate of its own.
# A gate that clocks a register with a synchronous reset must open in reset, so its spare flops clear there too.
proc nearest_ring_gate {x y} {
  global block
  set best NULL
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "ring_clk"} {
      continue
    }
    set resets 0
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$pin isInputSignal] && [string match {*$_SDFF*} [[$pin getInst] getName]]} {
        set resets 1
        break
      }
    }
    if {!$resets} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no ring_clk clock gate that opens in reset"
  }
  return $best
}

# Build one cluster at a place: its gate on the unit gate's enable and clock level, its flops, and its gates.
# The spare gate hangs where the unit's register-bank gates hang (behind the unit gate, or on ring_clk beside the
# ring's gates), so that its flops lie as deep in the tree as the unit's other flops. Every spare input is held
# low by the cluster's own tie cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_report {}
proc add_cell {master name x y} {
  global block spare_cells
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_cells $inst
  return $inst
}
proc build_cluster {unit index x y clock_net enable_net flops gates} {
  global block db dbu flop_master gate_master tie_master scan_enable spare_report
  set prefix spare_${unit}_${index}
  set places {}
  set per_row 6
  set total [expr {2 + $flops + [tcl::mathop::+ 0 {*}[lmap {master count function} $gates { set count }]]}]
  for {set slot 0} {$slot < $total} {incr slot} {
    lappend places [list [expr {$x + ($slot % $per_row) * round(1.0 * $dbu)}] [expr {$y + ($slot / $per_row) * round(0.27 * $dbu)}]]
  }
  set slot 0

  # Input tie
  lassign [lindex $places $slot] cell_x cell_y
  incr slot
  set tie [add_cell $tie_master ${prefix}_tie $cell_x $cell_y]
  set tie_net [odb::dbNet_create $block ${prefix}_inputs]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1

  # Clock gate
  lassign [lindex $places $slot] cell_x cell_y
  incr slot
  set gate [add_cell $gate_master ${prefix}_gate $cell_x $cell_y]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_enable
  set gated_net [odb::dbNet_create $block ${prefix}_clock]
  $gated_net setSigType CLOCK
  [$gate findITerm GCLK] connect $gated_net

  # Flops with the functional input low, their shift input looped back until the chains are stitched
  for {set flop_index 0} {$flop_index < $flops} {incr flop_index} {
    lassign [lindex $places $slot] cell_x cell_y
    incr slot
    set flop [add_cell $flop_master ${prefix}_flop$flop_index $cell_x $cell_y]
    set output_net [odb::dbNet_create $block ${prefix}_flop${flop_index}_qn]
    [$flop findITerm QN] connect $output_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $gated_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output_net
  }

  # Gates with every input tied and no output read
  set gate_count 0
  set copies [dict create]
  foreach {master_name count function} $gates {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lassign [lindex $places $slot] cell_x cell_y
      incr slot
      dict incr copies $function
      set cell [add_cell $master ${prefix}_${function}_[expr {[dict get $copies $function] - 1}] $cell_x $cell_y]
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
      $cell setDoNotTouch 1
      incr gate_count
    }
  }
  $tie_net setDoNotTouch 1
  lappend spare_report [list $unit $index [$clock_net getName] [$enable_net getName] $flops $gate_count \
    [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
}

# Clusters, one per about 2,000 cells of a unit, in the middle of each region of that many cells.
# A unit gate's spares hang behind it, beside the unit's register-bank gates; the ring's hang on ring_clk beside
# the nearest ring gate, with eight flops each.
set cluster_count 0
foreach {unit prefixes gate_name} $units {
  if {![dict exists $unit_cells $unit]} {
    error "spares: no cells found for unit $unit"
  }
  set cells [dict get $unit_cells $unit]
  set count [expr {max(1, round(double([llength $cells]) / $cells_per_cluster))}]
  if {$unit eq "ring"} {
    set count [expr {max(2, $count)}]
  }
  puts [format "spares: %-8s %6d cells, %d clusters" $unit [llength $cells] $count]
  set index 0
  foreach region [split_regions $cells $count] {
    lassign [region_middle $region] x y
    if {$unit eq "ring"} {
      set unit_gate [nearest_ring_gate $x $y]
      set clock_net [[$unit_gate findITerm CLK] getNet]
      set flops 8
    } else {
      set unit_gate [$block findInst $gate_name]
      if {$unit_gate eq "NULL"} {
        error "spares: no clock gate $gate_name for unit $unit"
      }
      set clock_net [[$unit_gate findITerm GCLK] getNet]
      set flops 2
    }
    build_cluster $unit $index $x $y $clock_net [[$unit_gate findITerm ENA] getNet] $flops $standard_gates
    incr index
    incr cluster_count
  }

  # Control: eight more flops and more comparison terms beside the sequencer, and as many beside the
  # configuration crossing's core side
  if {$unit in {ctrl cdc}} {
    set region_cells {}
    foreach cell $cells {
      set name [[lindex $cell 0] getName]
      if {$unit eq "ctrl" || [string match u_cdc_config.* $name]} {
        lappend region_cells $cell
      }
    }
    if {[llength $region_cells] == 0} {
      error "spares: no registers of the configuration crossing's core side"
    }
    lassign [region_middle $region_cells] x y
    set unit_gate [$block findInst $gate_name]
    build_cluster $unit $index $x [expr {$y + round(3 * 0.27 * $dbu)}] [[$unit_gate findITerm GCLK] getNet] \
      [[$unit_gate findITerm ENA] getNet] 8 [concat $standard_gates $control_gates]
    incr cluster_count
  }
}

# Report clusters, cells and area, and their shares
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach entry $spare_report {
  lassign $entry unit index clock enable flops gates place
  puts [format "spare cluster %s_%d at %s um: clock %s, enable %s, %d flops, %d gates" $unit $index $place $clock $enable $flops $gates]
}
puts [format "spares: %d clusters, %d cells (%.2f%% of %d), %.1f um2 (%.2f%% of %.1f um2 of standard cells)" \
  $cluster_count [llength $spare_cells] [expr {100.0 * [llength $spare_cells] / $cells}] $cells \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
