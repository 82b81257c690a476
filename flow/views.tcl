# Timing view of one corner, and the abstract

set ::clock_tree_built 1
source flow/corners.tcl
set corner $::env(TIMING_CORNER)

# Time each gate's inputs apart, as the view checks and the sign-off do
# Taken as switching together, two inputs of an OAI22 behind m_res_tready that carry one net and its inverse
# made the SS view's hold at that port 5.4 ps shorter than the block's.
time_inputs_apart

# Time the final layout on its extracted wires
read_spef $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the corner's timing view
set view $::env(OUT_DIR)/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner $view
puts "timing view $corner: $view"

# Find the worst register check that each input reaches only through a bound
# Every bound in the constraints ignores clock latency, but the view counts each check from the clock
# edge at its clock pin and so takes the tree's latency off it. Such an arc would let a top pass a
# reset that the block fails, so the latency is put back into the arc below.
set bounded {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set clock_path [$path_end target_clk_path]
    if {![$path_end is_path_delay] || [$path_end is_output_delay] || $clock_path eq "NULL"} {
      continue
    }
    set source [lindex [get_property [$path_end target_clk] sources] 0]
    dict set bounded $name [list $source [$clock_path pin]]
    break
  }
}

# Give the early clock arrival at a register for a slew at the clock port
proc latency_at {source pin edge slew} {
  set_input_transition $slew $source
  get_property $pin arrival_min_$edge
}

# Give the axis of a table template that runs along the clock pin's slew, with its slews
proc clock_axis {text template} {
  if {$template eq "scalar"} {
    return {0 0}
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0} {
    error "the timing view has no template $template"
  }
  set body [string range $text $start [string first "\}" $text $start]]
  foreach axis {1 2} {
    if {[regexp "variable_$axis : related_pin_transition;" $body] &&
        [regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> slews]} {
      return [list $axis [split $slews ,]]
    }
  }
  error "template $template has no clock slew axis"
}

# Add the latency at each clock slew to a constraint table
proc shift_table {values axis latencies} {
  set rows {}
  set row 0
  foreach quoted [regexp -all -inline {"[^"]*"} $values] {
    set entries {}
    set column 0
    foreach entry [split [string trim $quoted \"] ,] {
      set latency [lindex $latencies [expr {$axis == 1 ? $row : $column}]]
      set entry [format %.2f [expr {$entry + $latency}]]
      lappend entries [expr {$entry eq "-0.00" ? "0.00" : $entry}]
      incr column
    }
    lappend rows "\"[join $entries ,]\""
    incr row
  }
  join $rows ", \\\n "
}

# Add the latency back to each setup or recovery table of those inputs
set in [open $view]
set text [read $in]
close $in
set arc_pattern {timing\(\) \{[^\}]*timing_type : (?:setup|recovery)_(rising|falling);(?:[^\{\}]*\{[^\}]*\})*[^\}]*\}}
set table_pattern {_constraint\((\w+)\) \{\s*values\(([^)]*)\)}
dict for {name entry} $bounded {
  lassign $entry source pin
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "the timing view has no pin $name"
  }
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set group [string range $text $start $end]
  set arcs {}
  foreach {arc edge_range} [regexp -all -inline -indices $arc_pattern $group] {
    set arcs [linsert $arcs 0 [list $arc $edge_range]]
  }
  if {![llength $arcs]} {
    error "the timing view has no check on $name"
  }
  foreach match $arcs {
    lassign $match arc edge_range
    lassign $arc arc_first arc_last
    set edge [expr {[string range $group {*}$edge_range] eq "rising" ? "rise" : "fall"}]
    set body [string range $group $arc_first $arc_last]
    set tables {}
    foreach {whole template_range values_range} [regexp -all -inline -indices $table_pattern $body] {
      set tables [linsert $tables 0 [list $template_range $values_range]]
    }
    foreach table $tables {
      lassign $table template_range values_range
      lassign [clock_axis $text [string range $body {*}$template_range]] axis slews
      set latencies [lmap slew $slews {latency_at $source $pin $edge $slew}]
      set body [string replace $body {*}$values_range [shift_table [string range $body {*}$values_range] $axis $latencies]]
    }
    set group [string replace $group $arc_first $arc_last $body]
  }
  set latency [latency_at $source $pin rise 0]
  set text [string replace $text $start $end $group]
  puts [format "timing view %s: %d checks of %s take the clock latency at %s back, %.1f ps at no slew" \
    $corner [llength $arcs] $name [get_full_name $pin] $latency]
}
set out [open $view w]
puts -nonewline $out $text
close $out

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  set abstract $::env(OUT_DIR)/$::env(TOP).lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Take the obstruction off M9, which holds nothing but the supply straps
  # The bloated obstruction covers the whole layer, straps included, and would keep the chip's grid from them.
  set in [open $abstract]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set in_obs 0
  set skipping 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set skipping [expr {$layer eq "M9"}]
    }
    if {$skipping} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed == 0} {
    error "the abstract has no M9 obstruction to take off"
  }
  set out [open $abstract w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "abstract: $abstract, $removed lines of M9 obstruction taken off"
}
