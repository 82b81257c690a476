# Placement with scan

source flow/setup.tcl
check_constrained

# Place globally, timed against the constraints
global_placement -timing_driven -density $place_density
write_db $::env(OUT_DIR)/global.odb
write_def $::env(OUT_DIR)/global.def

# Add the spare cells by unit, then stitch the chains by location
source flow/spares.tcl
source flow/scan_stitch.tcl
check_constrained

# Buffer the ports and repair slew, load and fanout
# The case analysis on scan_en is lifted while the ports are buffered, because a port that is constant under it
# gets no buffer, and in functional mode the gated scan outputs and scan_en itself are constant.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
read_sdc $::env(SDC)
repair_design

# Repair setup on the placed wires with ideal clocks, so that the placed slack judges the netlist as the tree's
# repair will take it
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report cells, SLVT share, utilization and slack
estimate_parasitics -placement
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
write_verilog $::env(OUT_DIR)/place.v
