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

# Take the SRAM clock pins off their gates while the tree is built
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}
puts "SRAM clock pins set aside: [llength $sram_clocks]"

# Build the trees
build_clock_trees -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang the SRAM clock pins on their gates again, now leaves of the register tree
# Each gate is then sized up from the wrapper's single-drive cell and moved beside its clock pin, since the
# weak cell took 170 ps at SS to drive the pin and clocked the SRAM well after the registers that feed it.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $sram_clocks {
  lassign $entry pin net
  $pin connect $net
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster $sram_gate_master
  set box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set gate_x [expr {[$macro_box xMin] - round(($macro_halo + 1.5) * $dbu)}]
  } else {
    set gate_x [expr {[$macro_box xMax] + round(($macro_halo + 0.5) * $dbu)}]
  }
  $gate setLocation $gate_x [$box yMin]
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] clocked by [$gate getName]"
}

# Order the chains along the tree, so that a shift hop stays below one leaf and needs no hold buffer
source flow/scan_reorder.tcl

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "clock tree"

# Repair slew and load, then setup and hold at both corners
# The case analysis on scan_en is lifted for the slew repair and then read again, because slews are not
# propagated from a constant port here while sign-off checks them at every SE pin.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports -slew_margin 20
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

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
