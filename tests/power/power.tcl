# Standard-cell power at TT from simulated activity

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeregfile_64x64}

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read the typical corner (0.7 V, 25 C) of every flavour, with the SRAM views last
foreach flavour {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the netlist, then the layout's placement of the same cells
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_def -incremental $::env(DEF)
read_sdc $::env(SDC)

# Stop unless the layout placed every cell of the netlist
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced cells of the netlist have no place in $::env(DEF)"
}

# Take extracted parasitics when they exist, else estimate wires from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "power: parasitics from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
}

# Take a group's total from the power report, in watts
proc group_total {report group} {
  foreach line [split $report "\n"] {
    if {[lindex $line 0] eq $group && [string is double -strict [lindex $line 4]]} {
      return [lindex $line 4]
    }
  }
  error "no $group line in the power report"
}

puts "power: [llength [get_cells *]] instances"

# Report each workload, leaving the SRAM macros out
foreach workload {full idle} {
  set activity $::env([string toupper $workload]_ACTIVITY)
  if {[file extension $activity] eq ".vcd"} {
    read_vcd -scope $::env(SCOPE) $activity
  } else {
    read_saif -scope $::env(SCOPE) $activity
  }

  # Stop when the activity file misses more than a twentieth of the pins
  set annotation_file $::env(OUT_DIR)/$workload.annotation.rpt
  report_activity_annotation > $annotation_file
  set annotation [read [set channel [open $annotation_file]]]
  close $channel
  set annotated 0
  set missing 0
  foreach line [split $annotation "\n"] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
      if {[lindex $line 0] eq "unannotated"} {
        set missing [lindex $line 1]
      } else {
        incr annotated [lindex $line 1]
      }
    }
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "power: %s activity on %d pins, %d pins without (%.1f%%)" $workload $annotated $missing [expr {100.0 - $share}]]
  if {$share < 95.0} {
    error "$activity gives the activity of only [format %.1f $share]% of the pins"
  }
  set report_file $::env(OUT_DIR)/$workload.power.rpt
  report_power -digits 6 > $report_file
  set report [read [set channel [open $report_file]]]
  close $channel
  set total [group_total $report Total]
  set macro [group_total $report Macro]
  set pad [group_total $report Pad]
  set cell_mw [expr {1000.0 * ($total - $macro - $pad)}]
  puts [format "power: %s from %s: total %.4f mW, macros %.4f mW, standard cells %.4f mW" \
          $workload $activity [expr {1000.0 * $total}] [expr {1000.0 * $macro}] $cell_mw]
  puts [format "%s_power_mw %.4f" $workload $cell_mw]
}
