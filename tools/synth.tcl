# Engine synthesis
#
# Arguments: top, file list, SDC, output folder, threads.

lassign $argv top file_list sdc out threads
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# Read the slow corner, LVT and SLVT
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}

# Read the RVT buffers that the constraints name as port drivers, and the RVT clock gate of the RTL
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the SRAM views last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar RVT but for the clock gate, DFFHQx4, which has no scan twin, and the clock-only inverters, which the
# mapping otherwise takes as strong data inverters
set clock_gate ICGx1_ASAP7_75t_R
set barred {DFFHQx4_ASAP7_75t_* CKINVDC*_ASAP7_75t_*}
foreach cell [get_lib_cells *_ASAP7_75t_R] {
  set name [get_name $cell]
  if {$name ne $clock_gate} {
    lappend barred $name
  }
}
set_dont_use $barred

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}
set_design_rules -same_polarity

# Gate register banks that share an enable
set_clock_gating -cells $clock_gate

set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list_file
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Price leakage up, so that SLVT stays within a quarter of the cells
set_layout_estimate -figures {leak_price 0.1}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

report_cell_usage
report_results
report_worst_slack -max
report_checks -path_count 3

# Count cells and the SLVT share
set netlist [open $out/$top.v]
set total 0
set slvt 0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s} $line -> cell flavour]} {
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
close $netlist
set share [expr {100.0 * $slvt / max($total, 1)}]
puts [format "cells %d slvt %d slvt_share %.1f%%" $total $slvt $share]
if {$share > 25.0} {
  puts "SLVT share over the 25% limit"
}
