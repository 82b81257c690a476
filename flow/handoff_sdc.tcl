# Hand-off constraints of one grade and mode at one corner

source flow/view_corner.tcl
source flow/view_figures.tcl
set mode $::env(MODE)
set project_sdc $::env(SDC)

# Time the final netlist on its extracted wires with the project constraints
puts "handoff sdc: grade $::env(GRADE), $mode at $corner, reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project_sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_slack_figures $::env(OUT_FIGURES)
write_sdc -digits 4 $::env(OUT_WRITTEN)
puts "handoff sdc: project figures in $::env(OUT_FIGURES), constraints as read in $::env(OUT_WRITTEN)"

namespace eval handoff {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_driving_cell
    set_input_transition set_load set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout}
  variable emitted {}
  variable arrivals {}
  variable resolved_ports {}
}

# Measure the clock arrival at the register that the port budgets count from
proc handoff::reference {clock} {
  variable arrivals
  if {![dict exists $arrivals $clock]} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "the $clock tree gives no reference register"
    }
    set pin [lindex $words $at+1]
    set entry [list pin [get_full_name $pin]]
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend entry $side,$edge [get_property $pin arrival_${side}_$edge]
      }
    }
    dict set arrivals $clock $entry
  }
  dict get $arrivals $clock
}

# Write a number without trailing zeros
proc handoff::number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  expr {$text in {"" "-0"} ? "0" : $text}
}

# Write one word of a command as SDC text
proc handoff::word {word} {
  if {[string index $word 0] eq "\x01"} {
    return [string range $word 1 end]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [number $word]
  }
  list $word
}

# Replace a budget from the mean clock arrival by the fixed number of this corner
proc handoff::resolve {command words} {
  set at [lsearch -exact $words -at_mean_arrival]
  if {$at < 0} {
    return [list [list $command {*}$words]]
  }
  set clock [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }

  # Find the delay among the words, past the options that take a value
  set value_at -1
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word]} {
      set value_at $index
      break
    }
  }
  if {$value_at < 0} {
    error "$command without a delay: $words"
  }

  # Add the arrival to an input delay, take it off an output delay
  variable resolved_ports
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach port [port_names [lindex $words end]] {
    dict set resolved_ports $direction,$port $clock
  }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set reference [reference $clock]
  set resolved {}
  foreach side $sides {
    set line [list $command]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {-min -max}} {
        continue
      }
      if {$index == $value_at} {
        lappend line -$side [expr {$word + $sign * [dict get $reference $side,$edge]}]
      } else {
        lappend line $word
      }
    }
    lappend resolved $line
  }
  return $resolved
}

# Name the ports of a recorded query, or of a plain word
proc handoff::port_names {word} {
  if {[string index $word 0] ne "\x01"} {
    return [list $word]
  }
  if {![string match "\x01\\\[get_ports *" $word]} {
    return {}
  }
  lmap port [uplevel #0 [string range $word 2 end-1]] {get_full_name $port}
}

# Give the clock whose arrival a group of ports was resolved with, or none
proc handoff::resolved_clock {direction word} {
  variable resolved_ports
  set names [lsort -unique [port_names $word]]
  set clocks {}
  set count 0
  foreach port $names {
    if {[dict exists $resolved_ports $direction,$port]} {
      lappend clocks [dict get $resolved_ports $direction,$port]
      incr count
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1 || ($count && $count != [llength $names])} {
    error "the ports of $word count from different clock arrivals"
  }
  lindex $clocks 0
}

# Shift a bound that ignores clock latency by the arrival that its resolved ports gained
# The project's bound counts a resolved port's budget without the reference register's arrival,
# so a fixed budget must have that arrival taken back out of the bound.
proc handoff::shift_bound {command words} {
  if {$command ni {set_max_delay set_min_delay} || "-ignore_clock_latency" ni $words} {
    return [list $command {*}$words]
  }
  set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
  set shift 0.0
  set value_at -1
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to}} {
      set direction [expr {$word eq "-from" ? "input" : "output"}]
      set clock [resolved_clock $direction [lindex $words $index+1]]
      if {$clock ne ""} {
        set arrival [dict get [reference $clock] $side,rise]
        set shift [expr {$shift + ($direction eq "input" ? $arrival : -$arrival)}]
      }
      incr index
    } elseif {$word in {-through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      incr index
    } elseif {[string is double -strict $word] && $value_at < 0} {
      set value_at $index
    }
  }
  if {$value_at < 0} {
    error "$command without a value: $words"
  }
  list $command {*}[lreplace $words $value_at $value_at [expr {[lindex $words $value_at] + $shift}]]
}

# Record each constraint that the project file gives, with its words resolved
proc handoff::record {command args} {
  variable queries
  variable commands
  variable emitted
  if {$command in $queries} {
    return "\x01\[[join [lmap word [list $command {*}$args] {word $word}]]\]"
  }
  if {$command ni $commands} {
    error "no hand-off form for '$command'"
  }
  if {$command in {set_input_delay set_output_delay}} {
    set lines [resolve $command $args]
  } else {
    set lines [list [shift_bound $command $args]]
  }
  foreach line $lines {
    lappend emitted [join [lmap word $line {word $word}]]
  }
  return ""
}

# Stand in for the port budget script, marking the words that need the tree's arrival
proc handoff::mean_arrival_words {clock} {
  list -clock $clock -at_mean_arrival $clock
}

# Evaluate the project file in a separate interpreter that records instead of timing
set recorder [interp create]
$recorder eval {
  rename source {}
  set ::clock_tree_built 1
}
interp alias $recorder unknown {} handoff::record
interp alias $recorder source {} list
interp alias $recorder at_mean_arrival {} handoff::mean_arrival_words

# Read the project file one command at a time, with the comment lines directly above each
set in [open $project_sdc]
set text [read $in]
close $in
set body {}
set comments {}
set command ""
set paragraph 0
foreach line [split $text "\n"] {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      set comments {}
      set paragraph 1
      continue
    }
    if {[string index [string trimleft $line] 0] eq "#"} {
      lappend comments [string trimleft $line]
      continue
    }
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set handoff::emitted {}
  $recorder eval $command
  set command ""
  if {![llength $handoff::emitted]} {
    continue
  }
  if {$paragraph && [llength $body]} {
    lappend body ""
  }
  lappend body {*}$comments {*}$handoff::emitted
  set comments {}
  set paragraph 0
}
if {$command ne ""} {
  error "$project_sdc ends inside a command"
}
interp delete $recorder

# Write the hand-off file, saying which grade it serves and where the fixed budgets come from
set grade $::env(GRADE)
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set out [open $::env(OUT_SDC) w]
puts $out "# Ancona-CEQ engine, grade $grade, $title, hand-off constraints at [string toupper $corner]"
puts $out ""
if {$mode eq "func"} {
  puts $out "# The grade $grade runs core_clk at $::env(CORE_PERIOD) ps. The port budgets are the same in every grade,"
  puts $out "# while the reset and crossing bounds follow the core period."
} else {
  puts $out "# Scan shift runs both clocks at 100 MHz in every grade, so this file differs from the other grades'"
  puts $out "# in its title alone."
}
puts $out ""
puts $out "# The block's port budgets count from the mean clock arrival at the registers, which moves with"
puts $out "# the clock tree and the corner. Here they are fixed numbers for the final layout at [string toupper $corner]. Each input"
puts $out "# delay has the arrival of its clock at the register nearest the mean added, and each output delay"
puts $out "# has it taken off (the late arrival for -max, the early one for -min). A bound with"
puts $out "# -ignore_clock_latency that starts or ends at such a port has the same arrival added or taken off,"
puts $out "# because the block's own bound counts the budget without it. Use this file with this layout at this"
puts $out "# corner only."
dict for {clock reference} $handoff::arrivals {
  puts $out [format "# %s: %s, %s ps late, %s ps early" $clock [dict get $reference pin] \
    [handoff::number [dict get $reference max,rise]] [handoff::number [dict get $reference min,rise]]]
}
puts $out ""
puts $out [join $body "\n"]
close $out
puts "handoff sdc: [llength [dict keys $handoff::arrivals]] clocks resolved, written to $::env(OUT_SDC)"
