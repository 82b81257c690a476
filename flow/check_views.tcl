# Timing view against the flat block at one corner

set role $::env(ROLE)
set condition $::env(CONDITION)
set corner $::env(TIMING_CORNER)
set label "view check $::env(GRADE) $corner $condition $role"
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Write the hand-off constraints for this session
# Ideal ports leave out the port drivers, as the view was written. The view's delay arcs carry no
# derate, while its checks hold the block's, so the wrapper keeps the derates on every cell as a top
# would, and drops those that name the SRAMs, which the wrapper does not hold.
set in [open $::env(HANDOFF_SDC)]
set lines [split [read $in] "\n"]
close $in
set sdc $out_dir/constraints_${condition}_$role.sdc
set out [open $sdc w]
foreach line $lines {
  if {$condition eq "ideal" && [string match "set_driving_cell *" $line]} {
    continue
  }
  if {$role eq "view" && [string match "set_timing_derate *get_lib_cells*" $line]} {
    continue
  }
  puts $out $line
}
close $out

# Read the block flat on its extracted wires, or its timing view in a wrapper with the same ports
source flow/view_corner.tcl
if {$role eq "block"} {
  puts "$label: reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF)
} else {
  puts "$label: reading $::env(LIBERTY)"
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(TOP)_view
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed || [regexp {Warning|Error} $messages]} {
  error "$sdc: $error $messages"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Give a time in ps, or inf where no path is timed
proc time_text {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  if {abs($value) > 1e20} {
    return inf
  }
  format %.3f $value
}

# Give the worst slack and the latest or earliest arrival of a set of path ends, in ps
# A port that case analysis holds constant has no path, and its slack property gives no figure.
proc worst_of {path_ends side} {
  set slack inf
  set arrival inf
  foreach path_end $path_ends {
    set this_slack [expr {[$path_end slack] * 1e12}]
    set this_arrival [expr {[$path_end data_arrival_time] * 1e12}]
    if {$slack eq "inf" || $this_slack < $slack} {
      set slack $this_slack
    }
    if {$arrival eq "inf" || ($side eq "max" ? $this_arrival > $arrival : $this_arrival < $arrival)} {
      set arrival $this_arrival
    }
  }
  list [time_text $slack] [time_text $arrival]
}

# Give the worst slack of the paths from an input that are checked inside, and of those that leave by an output
# A search frees the path ends of the one before, so each set is measured before the next search.
proc input_slacks {port side} {
  set inside {}
  foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    if {![[$path_end pin] is_top_level_port]} {
      lappend inside $path_end
    }
  }
  set inside_slack [lindex [worst_of $inside $side] 0]
  set through [find_timing_paths -from $port -to [all_outputs] -path_delay $side -group_path_count 1]
  list $inside_slack [lindex [worst_of $through $side] 0]
}

# Give the smallest and largest load of a clock port
proc clock_load {port} {
  sta::redirect_string_begin
  report_net -digits 4 $port
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
    error "no load for $port in: $report"
  }
  list $low $high
}

# Write each port's figures: slack inside and through the block, clock to output and clock load
set figures {}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  if {$port in $clock_ports} {
    lassign [clock_load $port] low high
    dict set figures "load_min $port" [format %.4f $low]
    dict set figures "load_max $port" [format %.4f $high]
    continue
  }
  foreach {side kind} {max setup min hold} {
    if {[get_property $object direction] eq "input"} {
      lassign [input_slacks $object $side] inside through
      dict set figures "$kind $port" $inside
      dict set figures "through_$kind $port" $through
    } else {
      lassign [worst_of [find_timing_paths -from [all_clocks] -to $object -path_delay $side -group_path_count 1] $side] \
        slack arrival
      dict set figures "$kind $port" $slack
      dict set figures "[expr {$side eq "max" ? "late" : "early"}] $port" $arrival
    }
  }
}
set figures_path $out_dir/figures_${condition}_$role.tsv
set out [open $figures_path w]
dict for {key value} $figures {
  puts $out "$key\t$value"
}
close $out
puts "$label: [dict size $figures] figures in $figures_path"

# Write the wrapper that holds the view in place of the block
if {$role eq "block"} {
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bus $name
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
    dict set directions $bus [get_property $port direction]
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  }
  set out [open $::env(WRAPPER) w]
  puts $out "module $::env(TOP)_view ([join [dict keys $widths] {, }]);"
  dict for {bus width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  [dict get $directions $bus] $range$bus;"
  }
  set connections [lmap bus [dict keys $widths] {format ".%s(%s)" $bus $bus}]
  puts $out "  $::env(TOP) u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  puts "$label: wrapper in $::env(WRAPPER)"
  exit
}

# Compare each figure with the block's, by bus
set block {}
set in [open $::env(BLOCK_FIGURES)]
while {[gets $in line] >= 0} {
  if {[llength [split $line "\t"]] != 2} {
    error "$::env(BLOCK_FIGURES): unparsed line '$line'"
  }
  dict set block {*}[split $line "\t"]
}
close $in
if {![dict size $block]} {
  error "$::env(BLOCK_FIGURES) holds no figures"
}
# Keep the worst figure of each bus on either side, and the largest gap
proc worse {kind first second} {
  if {$first eq "inf" || $first eq "none"} {
    return $second
  }
  if {$second eq "inf" || $second eq "none"} {
    return $first
  }
  expr {$kind in {late load_max} ? max($first, $second) : min($first, $second)}
}
set summary {}
set differences 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $figures]]]] {
  lassign $key kind port
  set bus [regsub {\[[0-9]+\]$} $port {}]
  set tolerance [expr {[string match load_* $kind] ? 0.01 : 5.0}]
  set ours none
  if {[dict exists $figures $key]} {
    set ours [dict get $figures $key]
  }
  set theirs none
  if {[dict exists $block $key]} {
    set theirs [dict get $block $key]
  }
  set gap 0.0
  if {[string is double -strict $ours] && [string is double -strict $theirs] && "inf" ni [list $ours $theirs]} {
    set gap [expr {$ours - $theirs}]
    set differs [expr {abs($gap) > $tolerance}]
  } else {
    set differs [expr {$ours ne $theirs}]
  }
  if {$differs} {
    incr differences
    puts "$label: DIFF  $kind $port: view $ours, block $theirs"
  }
  lassign {0 inf inf 0.0} count block_worst view_worst largest
  if {[dict exists $summary "$kind $bus"]} {
    lassign [dict get $summary "$kind $bus"] count block_worst view_worst largest
  }
  if {abs($gap) >= abs($largest)} {
    set largest $gap
  }
  dict set summary "$kind $bus" [list [incr count] [worse $kind $block_worst $theirs] [worse $kind $view_worst $ours] $largest]
}
puts [format "%-9s %-15s %5s %10s %10s %10s" figure bus ports block view "largest gap"]
dict for {key entry} $summary {
  lassign $key kind bus
  lassign $entry count block_worst view_worst largest
  puts [format "%-9s %-15s %5d %10s %10s %10.3f" $kind $bus $count [time_text $block_worst] [time_text $view_worst] $largest]
}
if {$differences} {
  puts "$label: FAIL, $differences figures differ from the block by more than 5 ps (0.01 fF for loads)"
  exit 1
}
puts "$label: PASS, [dict size $block] figures within 5 ps of the block (0.01 fF for loads)"
