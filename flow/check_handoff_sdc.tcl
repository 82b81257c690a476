# Check of one hand-off constraints file in a fresh timing session

source flow/view_corner.tcl
source flow/view_figures.tcl
set mode $::env(MODE)
set handoff_sdc $::env(HANDOFF_SDC)
set label "sdc check $::env(GRADE) $mode $corner"
set misses 0

# Print one item with its figure, and count it if missed
proc judge {ok text} {
  global label
  if {$ok} {
    puts "$label: ok    $text"
  } else {
    incr ::misses
    puts "$label: MISS  $text"
  }
}

# Join the continued lines of a constraints file, leaving out comments and blank lines
proc read_constraints {path} {
  set in [open $path]
  set lines {}
  set command ""
  while {[gets $in line] >= 0} {
    if {$command eq "" && ([string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#")} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1]
      continue
    }
    append command $line
    lappend lines [regsub -all {\s+} [string trim $command] " "]
    set command ""
  }
  close $in
  return $lines
}

# Look for the port budget script and for exceptions without a reason
puts "$label: reading $handoff_sdc"
set in [open $handoff_sdc]
set text [split [read $in] "\n"]
close $in
set budget_words [lsearch -all -inline -regexp $text {^[^#]*(source|at_mean_arrival|mean_clock_arrival|reference_pin|\$)}]
judge [expr {![llength $budget_words]}] "no word of the port budget script ([llength $budget_words] lines)"
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_clock_groups}
set bare {}
set count 0
for {set index 0} {$index < [llength $text]} {incr index} {
  if {![regexp {^(\S+)} [lindex $text $index] -> first] || $first ni $exceptions} {
    continue
  }
  incr count
  set above $index
  while {$above > 0 && [string trim [lindex $text $above-1]] ne "" &&
         [string index [lindex $text $above-1] 0] ne "#"} {
    incr above -1
  }
  if {$above == 0 || [string index [lindex $text $above-1] 0] ne "#"} {
    lappend bare "line [expr {$index + 1}]"
  }
}
judge [expr {$count > 0 && ![llength $bare]}] [string trim "a reason above each of $count exceptions [join $bare {, }]"]

# Read the view netlist, its parasitics and the hand-off file, which must give no warning
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
sta::redirect_string_begin
set failed [catch {read_sdc $handoff_sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  error "$handoff_sdc: $error"
}
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {Warning|Error}]
foreach warning $warnings {
  puts "$label: $warning"
}
judge [expr {![llength $warnings]}] "read with [llength $warnings] warnings"

# Hold the core clock of the functional mode to the period of the grade's sign-off configuration
if {$mode eq "func"} {
  set period [get_property [get_clocks core_clk] period]
  judge [expr {abs($period - $::env(GRADE_PERIOD)) < 0.001}] \
    "core_clk period [format %g $period] ps, grade $::env(GRADE) at $::env(GRADE_PERIOD) ps"
}

# Compare the constraints as the timer holds them with those of the project file
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "$label: writing the constraints as read to $::env(OUT_WRITTEN)"
write_sdc -digits 4 $::env(OUT_WRITTEN)

# Give the one reference register of a group of ports, or none
proc reference_of {pins direction text} {
  set names [lmap {all name} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {set name}]
  set found [lsort -unique [lmap name $names {
    expr {[dict exists $pins $direction,$name] ? [dict get $pins $direction,$name] : "none"}
  }]]
  if {[llength $found] > 1} {
    error "the ports of '$text' count from different registers"
  }
  expr {$found eq "none" ? "" : [lindex $found 0]}
}

# Read written constraints into a dict, with each budget from a reference register resolved to its fixed number
# A bound with -ignore_clock_latency counts a budget without the register's arrival, so the arrival comes off it.
proc constraints_of {path resolve} {
  set lines [lsearch -all -inline -not -glob [read_constraints $path] {current_design *}]
  set pattern {^(set_(input|output)_delay) (\S+) (.*?)(?: -reference_pin \[get_pins \{([^\}]*)\}\])?( \[get_ports .*\])$}
  set pins {}
  foreach line $lines {
    if {[regexp $pattern $line -> command direction value options pin ports] && $pin ne ""} {
      if {!$resolve} {
        error "$path: a delay still counts from $pin"
      }
      dict set pins $direction,[lindex [regexp -inline {get_ports \{([^\}]*)\}} $ports] 1] $pin
    }
  }
  set constraints {}
  foreach line $lines {
    if {[regexp $pattern $line -> command direction value options pin ports]} {
      if {$pin ne ""} {
        set side [expr {[string match *-max* $options] ? "max" : "min"}]
        set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
        set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
        set value [expr {$value + ($direction eq "input" ? $arrival : -$arrival)}]
      }
      dict set constraints "$command $options$ports" $value
    } elseif {[regexp {^(set_(max|min)_delay) (.*) (\S+)$} $line -> command side rest value]} {
      if {$resolve && [string match *-ignore_clock_latency* $rest]} {
        set from ""
        set to ""
        regexp { ?-from (.*?)(?: -to | -through |$)} $rest -> from
        regexp { -to (.*)$} $rest -> to
        foreach {direction text sign} [list input $from 1 output $to -1] {
          set pin [reference_of $pins $direction $text]
          if {$pin ne ""} {
            set value [expr {$value + $sign * [get_property [get_pins $pin] arrival_${side}_rise]}]
          }
        }
      }
      dict set constraints "$command $rest" $value
    } else {
      dict set constraints $line ""
    }
  }
  return $constraints
}
set project_constraints [constraints_of $::env(PROJECT_WRITTEN) 1]
set handoff_constraints [constraints_of $::env(OUT_WRITTEN) 0]
set differ 0
dict for {key value} $project_constraints {
  if {![dict exists $handoff_constraints $key]} {
    puts "$label: only in the project constraints: $key"
    incr differ
  } elseif {$value ne "" && abs([dict get $handoff_constraints $key] - $value) > 0.01} {
    puts "$label: [dict get $handoff_constraints $key] against $value resolved: $key"
    incr differ
  }
}
foreach key [dict keys $handoff_constraints] {
  if {![dict exists $project_constraints $key]} {
    puts "$label: only in the hand-off constraints: $key"
    incr differ
  }
}
judge [expr {!$differ}] "[dict size $project_constraints] constraints as read equal to the project's, $differ differ"

# Compare the worst slack and every port's slack with the project file's, within 1 ps
set figures_path [file rootname $::env(OUT_WRITTEN)].tsv
write_slack_figures $figures_path
set project [read_slack_figures $::env(PROJECT_FIGURES)]
set handoff [read_slack_figures $figures_path]
set worst 0.0
set differ 0
dict for {key value} $project {
  set other missing
  if {[dict exists $handoff $key]} {
    set other [dict get $handoff $key]
  }
  if {$value eq "inf" || $other eq "inf" || $other eq "missing"} {
    set same [expr {$value eq $other}]
  } else {
    set gap [expr {abs($other - $value)}]
    set worst [expr {max($worst, $gap)}]
    set same [expr {$gap <= 1.0}]
  }
  if {!$same} {
    incr differ
    if {$differ <= 20} {
      puts "$label: slack $key $other against $value"
    }
  }
}
foreach side {setup hold} {
  puts [format "%s: %s slack %s ps, project %s ps" $label $side [dict get $handoff $side] [dict get $project $side]]
}
judge [expr {!$differ && [dict size $handoff] == [dict size $project]}] \
  [format "%d slack figures within 1 ps of the project's, %d differ, largest gap %.3f ps" [dict size $project] $differ $worst]

if {$misses} {
  puts "$label: FAIL, $misses items missed"
  exit 1
}
puts "$label: PASS"
