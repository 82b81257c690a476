# Clock tree and timing repair

source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the root gate onto the central band, straight above the clock pin
set core [$block getCoreArea]
set clock_pin [[$block findBTerm core_clk] getBBox]
set root_gate [$block findInst u_root_gate.u_icg]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root_gate setLocation $root_x $root_y
$root_gate setPlacementStatus PLACED
puts [format "root gate at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Size up each SRAM port gate and move it beside its clock pin, ahead of the tree
# The wrapper's single-drive gate took 170 ps at SS to drive the 25 fF macro pin. The macro pins stay on
# their gates while the tree is built, so that the tree counts the gate's delay: set aside, they were clocked
# one gate after the registers that feed them (about 30 ps at FF and 60 ps at SS in release 1.0).
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $gate swapMaster $sram_gate_master
    set box [$pin getBBox]
    set macro_box [$inst getBBox]
    if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
      set gate_x [expr {[$macro_box xMin] - round(($macro_halo + 1.5) * $dbu)}]
    } else {
      set gate_x [expr {[$macro_box xMax] + round(($macro_halo + 0.5) * $dbu)}]
    }
    $gate setLocation $gate_x [$box yMin]
    puts "[$inst getName]/[[$pin getMTerm] getName] clocked by [$gate getName]"
  }
}
detailed_placement

# Hold the root gate where it was legalized, since later legalization moved it 15 um off the trunk in release 1.1
$root_gate setPlacementStatus FIRM
lassign [$root_gate getLocation] root_x root_y
puts [format "root gate held at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Lead each SRAM clock with buffers that stand only while the tree is built
# The tree balances the macro pin with the time through these buffers counted, so once they are taken out the
# macro is clocked about that much ahead of the registers that feed it. Three leads take about 35 ps at FF and
# 57 ps at SS off the SRAM input hold, and one keeps the decision buffers, whose input setup is the least, just
# ahead of their registers. Both scratch ports take the same count, so a read and a write keep their order.
set lead_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set count [expr {[string match u_dec_buf* [$inst getName]] ? 1 : 3}]
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    set feed [$gate_clock getNet]
    $gate_clock disconnect
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
      set name "sram_lead_[llength $leads]_$index"
      set lead [odb::dbInst_create $block $lead_master $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$lead findITerm A] connect $feed
      [$lead findITerm Y] connect $net
      lassign [$gate getLocation] x y
      $lead setLocation [expr {$x + ($index + 1) * round(0.6 * $dbu)}] $y
      $lead setPlacementStatus PLACED
      lappend chain $lead
      set feed $net
    }
    $gate_clock connect $feed
    set_dont_touch [get_cells [lmap lead $chain {$lead getName}]]
    lappend leads [list $gate_clock $chain]
    puts "[$inst getName]/[[$pin getMTerm] getName] led by $count [$lead_master getName]"
  }
}
detailed_placement

# Build the trees
build_clock_trees -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Swap every clock gate still on the RTL's RVT cell for its LVT twin, which has the same footprint and pins.
# An RVT cell would bring the RVT implant layers into the abstract, which releases 1.1 and 1.2 do not have.
set rvt_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    incr rvt_gates
  }
}
puts "clock gates moved from RVT to LVT: $rvt_gates"

# Take the lead buffers out and clock each gate from the net that fed them
foreach entry $leads {
  lassign $entry gate_clock chain
  set feed [[[lindex $chain 0] findITerm A] getNet]
  $gate_clock disconnect
  unset_dont_touch [get_cells [lmap lead $chain {$lead getName}]]
  foreach lead $chain {
    set net [[$lead findITerm Y] getNet]
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $net
  }
  $gate_clock connect $feed
}
puts "SRAM lead buffers taken out: [llength $leads] gates"

# Order the chains along the tree, so that a shift hop stays below one leaf and needs no hold buffer
source flow/scan_reorder.tcl

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Size the trunk's first buffer for its load and place it midway between the pin and the root gate.
# The tree builder gave it a BUFx3 in release 1.1, which took 14 ps more than release 1.0's BUFx8 at SS and slowed
# the slew into the next buffer. Each candidate is timed at SS by the arrival at the root gate.
set trunk_net [[$block findBTerm core_clk] getNet]
set trunk_buffer [[lindex [lmap pin [$trunk_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getInst]
if {[llength [$trunk_net getITerms]] != 1 || ![string match BUF* [[$trunk_buffer getMaster] getName]]} {
  error "core_clk does not enter the tree through one buffer"
}
$trunk_buffer setLocation $root_x [expr {($root_y + [$clock_pin yMax]) / 2}]
proc root_arrival {} {
  estimate_parasitics -placement
  set vertex [lindex [[get_pins u_root_gate.u_icg/CLK] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
}
set best_master ""
set best_arrival ""
foreach master_name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  $trunk_buffer swapMaster [[ord::get_db] findMaster $master_name]
  set arrival [root_arrival]
  puts [format "trunk buffer %s: root gate reached at %.1f ps" $master_name $arrival]
  if {$best_arrival eq "" || $arrival < $best_arrival - 0.5} {
    set best_master $master_name
    set best_arrival $arrival
  }
}
$trunk_buffer swapMaster [[ord::get_db] findMaster $best_master]
$trunk_buffer setDoNotTouch 1
puts [format "trunk buffer %s, root gate reached at %.1f ps at SS" $best_master [root_arrival]]
report_clock_skew -digits 1
report_corners "clock tree"

# Repair slew and load, then setup at both corners
# Hold waits for the routed repair, which times extracted wires: repaired here, hold took about 1,500 buffers
# more than the routed layout needed.
# The case analysis on scan_en is lifted for the slew repair and then read again, because slews are not
# propagated from a constant port here while sign-off checks them at every SE pin.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports -slew_margin 20
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
$trunk_buffer setPlacementStatus FIRM

# Report the tree, slack and cells
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners repaired
report_checks -path_delay max -scene ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scene ff -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT_DIR)/cts.odb
