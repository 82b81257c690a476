# Unit synthesis

lassign $argv top file_list block_sdc clock_port reset_port out threads kept
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads
file mkdir $out

# Read the libraries as the block does
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar the cells that the block bars
set clock_gate ICGx1_ASAP7_75t_R
set barred {DFFHQx4_ASAP7_75t_*}
foreach cell [get_lib_cells *_ASAP7_75t_R] {
  set name [get_name $cell]
  if {$name ne $clock_gate} {
    lappend barred $name
  }
}
set_dont_use $barred

# Keep registers and gate enables as the block does, with the unit's own reset in place of the block's
set_register_policy keep
set_keep_registers
set_reset_inputs $reset_port
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate

# Keep the named modules apart, so that their cells can be counted by module
if {$kept ne "" && $kept ne "none"} {
  set_keep_hierarchy {*}[split $kept ,]
}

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

# Apply the block's constraints with its core clock on the unit's clock port.
# Lines that name ports the unit lacks are skipped with a warning each.
set sdc_file [open $block_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set moved [regsub -all {\[get_ports core_clk\]} $sdc_text "\[get_ports $clock_port\]" sdc_text]
if {$moved == 0} {
  error "no clock on core_clk in $block_sdc"
}
set unit_sdc $out/$top.sdc
set sdc_file [open $unit_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc -read_dir /opt/signoff $unit_sdc

set_layout_estimate -figures {leak_price 0.1}

synthesize
write_netlist $out/$top.v
write_netlist -flat -paths $out/${top}_flat.v

report_cell_usage
report_results
report_worst_slack -max

# Count cells and registers of the flat netlist
set netlist [open $out/${top}_flat.v]
set total 0
set registers 0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s} $line -> cell]} {
    incr total
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      incr registers
    }
  }
}
close $netlist
puts [format "cells %d registers %d" $total $registers]
