# Timing paths and clock insertion of a final layout

source flow/libraries.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set out $::env(PATHS_OUT)
file mkdir $out

# Name the session after its corner, or as PATHS_SESSION gives, which with PATHS_SCOPE=hold times hold at FF alone
set session [expr {[info exists ::env(PATHS_SESSION)] ? $::env(PATHS_SESSION) : $corner}]
set scope [expr {[info exists ::env(PATHS_SCOPE)] ? $::env(PATHS_SCOPE) : "all"}]
if {$scope ni {all hold} || ($scope eq "hold" && $corner ne "FF")} {
  error "PATHS_SCOPE must be all, or hold at FF, not $scope at $corner"
}

# Read the kit's views and one corner
read_kit_lef
read_corner_liberty $corner

# Read parasitics with the hierarchy divider that the SPEF itself names
proc read_parasitics {file} {
  set channel [open $file]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    error "$file names no DIVIDER"
  }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# Read the layout and its parasitics
puts "paths $session: reading $::env(FINAL_DEF)"
read_def $::env(FINAL_DEF)
puts "paths $session: reading $::env(FINAL_SPEF)"
read_parasitics $::env(FINAL_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(SDC)
suppress_message STA 1010

# Write one report_checks query as JSON, failing on a query that finds no path
proc write_checks {file args} {
  report_checks -format json -digits 6 {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string first "\"slack\"" $text] < 0} {
    error "no path for report_checks $args"
  }
}

# Time the design
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set summary [open $out/${session}_summary.tsv w]
puts $summary "corner\t$corner"
puts $summary "def\t$::env(FINAL_DEF)"
puts $summary "spef\t$::env(FINAL_SPEF)"
puts $summary [format "setup_wns_ps\t%.3f" $setup_wns]
puts $summary [format "hold_wns_ps\t%.3f" $hold_wns]
foreach clock {core_clk ring_clk} {
  puts $summary [format "period_ps\t%s\t%.3f" $clock [get_property [get_clocks $clock] period]]
}
puts [format "paths %s: setup WNS %.1f ps, hold WNS %.1f ps" $session $setup_wns $hold_wns]

# Write the worst hold slack at every endpoint pin, for the comparison of parasitics
if {$corner eq "FF"} {
  set ends [open $out/${session}_hold_ends.tsv w]
  puts $ends [join {endpoint startpoint clock role slack_ps} \t]
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000] {
    set clock [get_property $end endpoint_clock]
    puts $ends [join [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
      [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_full_name $clock]}] [$end check_role] \
      [format %.4f [expr {[$end slack] * 1e12}]]] \t]
    incr count
  }
  close $ends
  if {$count == 0} {
    error "no hold endpoint found"
  }
  puts $summary "hold_endpoints\t$count"
  puts "paths $session: hold slack at $count endpoints"
}

# Stop here when only hold is asked for
if {$scope eq "hold"} {
  puts $summary "end\tcomplete"
  close $summary
  puts "paths $session: PASS"
  exit
}

# Count the standard cells by flavour, taps, fill and decaps left out
array set flavour_count {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr flavour_count($flavour)
  }
}
puts $summary "cells\t$flavour_count(L)\t$flavour_count(SL)\t$flavour_count(R)"

# Report the worst path to each endpoint pin of every group, of which the summary keeps one an instance
# Setup is judged at the slow corner and hold at the fast one.
set side [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $side]
if {$corner ne "TT"} {
  puts "paths $session: worst $check paths"
  write_checks $out/${corner}_${check}.json -path_delay $side -group_path_count 1000 -endpoint_path_count 1
}

# Report the worst path into and out of each SRAM macro, setup at SS and hold at every corner
set macros {}
foreach macro [get_cells *] {
  if {[get_property $macro ref_name] in $sram_masters} {
    lappend macros $macro
  }
}
if {[llength $macros] == 0} {
  error "no SRAM macro found"
}
set index [open $out/${corner}_sram.tsv w]
puts $index [join {instance master direction check file} \t]
set number 0
foreach macro $macros {
  set name [get_full_name $macro]
  foreach sram_side [dict get {SS {max min} TT min FF min} $corner] {
    set sram_check [dict get {max setup min hold} $sram_side]
    foreach {direction option} {into -to out_of -from} {
      set file ${corner}_sram_[incr number].json
      write_checks $out/$file -path_delay $sram_side $option $macro
      puts $index "$name\t[get_property $macro ref_name]\t$direction\t$sram_check\t$file"
    }
  }
}
close $index
puts "paths $session: SRAM paths of [llength $macros] macros"

# Take a pin's arrival midway between early and late, which removes the derates of 0.95 and 1.05
proc middle {pin} {
  set name [get_full_name $pin]
  if {![info exists ::middle_of($name)]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "clock pin $name has no arrival"
    }
    set ::middle_of($name) [expr {($early + $late) / 2.0}]
  }
  return $::middle_of($name)
}

# Give the pins of the clock path to a register pin, from the clock port on
proc clock_stages {pin clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || [string first " $clock " " [$path tag] "] < 0} {
    error "[get_full_name $pin] has no arrival of $clock"
  }
  set stages [lreverse [$path pins]]
  if {![[lindex $stages 0] is_top_level_port] || [get_full_name [lindex $stages 0]] ne $clock} {
    error "the clock path of [get_full_name $pin] does not start at the $clock port"
  }
  return $stages
}

# Split a clock path into parts, each step as {part arc from_pin to_pin instance master delay}
# The trunk is the path that the register shares with the root gate's clock pin, so that a register on the
# free-running root has its own branch counted as buffers and wires.
proc clock_parts {stages} {
  set steps {}
  set last [expr {[llength $stages] - 1}]
  for {set i 1} {$i <= $last} {incr i} {
    set from [lindex $stages [expr {$i - 1}]]
    set to [lindex $stages $i]
    set delay [expr {[middle $to] - [middle $from]}]
    set cell [get_cells -of_objects $to]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set wire [expr {[$from is_top_level_port] || [get_full_name [get_cells -of_objects $from]] ne $cell_name}]
    if {[info exists ::on_trunk([get_full_name $to])]} {
      set part trunk
    } elseif {$wire && $i == $last} {
      set part leaf_net
    } elseif {$wire} {
      set part wires
    } elseif {$cell_name eq $::root_gate} {
      set part root_gate
    } elseif {[string match ICG* $master] && [string match *.u_icg $cell_name]} {
      set part unit_gates
    } elseif {[string match ICG* $master]} {
      set part leaf_gate
    } elseif {[string match BUF* $master]} {
      set part buffers
    } else {
      error "unexpected $master ($cell_name) in a clock path"
    }
    lappend steps [list $part [expr {$wire ? "wire" : "cell"}] [get_full_name $from] [get_full_name $to] $cell_name $master $delay]
  }
  return $steps
}

# Break each register's clock insertion into the parts of its path
# The root gate stands at the core_clk entry, and the ring clock has none.
set part_names {trunk root_gate unit_gates leaf_gate buffers wires leaf_net}
set table [open $out/${corner}_clock.tsv w]
puts $table [join {clock register total_ps late_ps trunk_ps root_gate_ps unit_gates_ps leaf_gate_ps buffers_ps wires_ps leaf_net_ps trunk_buffers tree_buffers unit_gates leaf_gate leaf_driver leaf_net} \t]
set detail [open $out/${corner}_clock_paths.tsv w]
puts $detail [join {clock register part arc from to instance master delay_ps} \t]
foreach {clock root_gate} {core_clk u_root_gate.u_icg ring_clk {}} {
  array unset on_trunk
  if {$root_gate ne ""} {
    foreach stage [clock_stages [get_pins $root_gate/CLK] $clock] {
      set on_trunk([get_full_name $stage]) 1
    }
  }
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      continue
    }
    array unset part
    foreach name $part_names {
      set part($name) 0.0
    }
    set trunk_buffers 0
    set tree_buffers 0
    set unit_names {}
    set leaf_name -
    set stages [clock_stages $pin $clock]
    foreach step [clock_parts $stages] {
      lassign $step name arc from to cell_name master delay
      set part($name) [expr {$part($name) + $delay}]
      if {$arc eq "cell" && [string match BUF* $master]} {
        if {$name eq "trunk"} {
          incr trunk_buffers
        } else {
          incr tree_buffers
        }
      }
      if {$name eq "unit_gates"} {
        lappend unit_names $cell_name
      } elseif {$name eq "leaf_gate"} {
        set leaf_name $cell_name
      }
    }
    set total [middle $pin]
    set late [get_property $pin arrival_max_rise]
    set row [list $clock [get_full_name [get_cells -of_objects $pin]] [format %.3f $total] [format %.3f $late]]
    foreach name $part_names {
      lappend row [format %.3f $part($name)]
    }
    set leaf_driver [get_full_name [get_cells -of_objects [lindex $stages end-1]]]
    lappend row $trunk_buffers $tree_buffers [expr {[llength $unit_names] ? [join $unit_names ,] : "-"}] \
      $leaf_name $leaf_driver [get_full_name [get_nets -of_objects $pin]]
    puts $table [join $row \t]
    lappend registers [list $total $pin]
  }
  if {[llength $registers] == 0} {
    error "$clock reaches no register"
  }

  # Write the path of the typical register, nearest the mean, and of the latest one
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
  set typical [lindex [lsort -real -index 0 [lmap entry $registers {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0 1]
  set latest [lindex [lsort -real -index 0 $registers] end 1]
  foreach {kind pin} [list typical $typical worst $latest] {
    foreach step [clock_parts [clock_stages $pin $clock]] {
      lassign $step name arc from to cell_name master delay
      puts $detail [join [list $clock $kind $name $arc $from $to $cell_name $master [format %.3f $delay]] \t]
    }
  }
  puts "paths $session: $clock insertion of [llength $registers] registers"
  puts $summary "${clock}_registers\t[llength $registers]"
}
close $table
close $detail

# Name the core_clk flops, so that the flops around a macro are told from ports and tie cells
array unset core_flop
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    set core_flop([get_full_name $pin]) 1
  }
}

# Write the clock path of a pin, one arc a line, with the arrival after each arc
proc write_clock_path {channel macro_pin side register pin} {
  set from ""
  foreach stage [clock_stages $pin core_clk] {
    if {$from ne ""} {
      set cell [get_cells -of_objects $stage]
      set wire [expr {[$from is_top_level_port] || [get_full_name [get_cells -of_objects $from]] ne [get_full_name $cell]}]
      puts $channel [join [list $macro_pin $side $register [expr {$wire ? "wire" : "cell"}] [get_full_name $from] \
        [get_full_name $stage] [get_full_name $cell] [get_property $cell ref_name] \
        [format %.3f [expr {[middle $stage] - [middle $from]}]] [format %.3f [middle $stage]]] \t]
    }
    set from $stage
  }
}

# Tell whether a tie cell drives a pin
proc tied {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Time every macro clock pin against its port gate and the flops around the macro
# The gating checks at the port gates' enables are setup at SS and hold at FF.
set clock_table [open $out/${corner}_sram_clock.tsv w]
puts $clock_table [join {macro master pin pin_cap_ff early_ps late_ps gate gate_master gate_clock_ps gate_delay_ps \
  checked_inputs timed_outputs launch_flops capture_flops launch_tied launch_other capture_other} \t]
set flop_table [open $out/${corner}_sram_flops.tsv w]
puts $flop_table [join {pin side register arrival_ps} \t]
set path_table [open $out/${corner}_sram_clock_paths.tsv w]
puts $path_table [join {pin side register arc from to instance master delay_ps arrival_ps} \t]
set gating_side [dict get {SS max TT {} FF min} $corner]
set gating_table [open $out/${corner}_gating.tsv w]
puts $gating_table [join {gate master pin check file} \t]
set number 0
set clock_pin_count 0
foreach macro $macros {
  set clock_pins [get_pins -of_objects $macro -filter "is_clock==1"]
  if {[llength $clock_pins] == 0} {
    error "[get_full_name $macro] has no clock pin"
  }
  foreach clock_pin $clock_pins {
    set pin_name [get_full_name $clock_pin]
    incr clock_pin_count

    # Take the last clock gate before the pin as its port gate
    set gate ""
    foreach stage [lreverse [clock_stages $clock_pin core_clk]] {
      if {![$stage is_top_level_port] && [string match ICG* [get_property [get_cells -of_objects $stage] ref_name]]} {
        set gate [get_cells -of_objects $stage]
        break
      }
    }
    if {$gate eq ""} {
      error "no clock gate drives $pin_name"
    }
    set gate_name [get_full_name $gate]
    set gate_clock [middle [get_pins $gate_name/CLK]]
    set gate_delay [expr {[middle [get_pins $gate_name/GCLK]] - $gate_clock}]

    # Split the macro's pins into inputs checked against this clock and outputs that it launches
    set checked {}
    set timed {}
    foreach edge [get_timing_edges -from $clock_pin] {
      if {[sta::timing_role_is_check [$edge role]]} {
        lappend checked [$edge to_pin]
      } else {
        lappend timed [$edge to_pin]
      }
    }
    set checked [lsort -unique $checked]
    set timed [lsort -unique $timed]
    if {[llength $checked] == 0} {
      error "no input of [get_full_name $macro] is checked against $pin_name"
    }

    # Collect the flops at the start of every path into the checked inputs
    # An input tied off starts at the macro pin itself, because a tie cell has no arc.
    set launch {}
    set launch_tied 0
    set launch_other 0
    foreach start [get_fanin -to $checked -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[info exists core_flop($name)]} {
        lappend launch [list [middle $start] [get_full_name [get_cells -of_objects $start]] $start]
      } elseif {$start in $checked && [tied $start]} {
        incr launch_tied
      } else {
        incr launch_other
        puts "paths $session: $pin_name is also launched from $name"
      }
    }

    # Collect the flops at the end of every path from the outputs that the pin launches
    # The fanout query is skipped for a pin that launches no output, because an empty query crashes the timer.
    set capture {}
    set capture_other 0
    if {[llength $timed] > 0} {
      set seen {}
      foreach end [get_fanout -from $timed -endpoints_only -flat] {
        set flop_clock {}
        if {![$end is_top_level_port]} {
          set flop_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"]
        }
        if {[llength $flop_clock] == 1 && [info exists core_flop([get_full_name $flop_clock])]} {
          set register [get_full_name [get_cells -of_objects $end]]
          if {![dict exists $seen $register]} {
            dict set seen $register 1
            lappend capture [list [middle $flop_clock] $register $flop_clock]
          }
        } else {
          incr capture_other
          puts "paths $session: $pin_name also reaches [get_full_name $end]"
        }
      }
    }
    set pin_cap [get_property [get_lib_pins */[get_property $macro ref_name]/[get_property $clock_pin lib_pin_name]] capacitance]
    puts $clock_table [join [list [get_full_name $macro] [get_property $macro ref_name] $pin_name \
      [format %.3f [expr {$pin_cap * [sta::unit_scale capacitance] * 1e15}]] [format %.3f [get_property $clock_pin arrival_min_rise]] [format %.3f [get_property $clock_pin arrival_max_rise]] \
      $gate_name [get_property $gate ref_name] [format %.3f $gate_clock] [format %.3f $gate_delay] \
      [llength $checked] [llength $timed] [llength $launch] [llength $capture] $launch_tied $launch_other $capture_other] \t]

    # Write each flop's arrival, and the clock paths of the macro pin and of the median flop on each side
    write_clock_path $path_table $pin_name macro $pin_name $clock_pin
    foreach flop_side {launch capture} {
      set flops [lsort -real -index 0 [set $flop_side]]
      foreach flop $flops {
        puts $flop_table [join [list $pin_name $flop_side [lindex $flop 1] [format %.3f [lindex $flop 0]]] \t]
      }
      if {[llength $flops] > 0} {
        set median [lindex $flops [expr {[llength $flops] / 2}]]
        write_clock_path $path_table $pin_name $flop_side [lindex $median 1] [lindex $median 2]
      }
    }

    # Report the gating check at the port gate's enable
    if {$gating_side ne ""} {
      set file ${corner}_gating_[incr number].json
      write_checks $out/$file -path_delay $gating_side -to [get_pins $gate_name/ENA]
      puts $gating_table [join [list $gate_name [get_property $gate ref_name] $pin_name \
        [dict get {max setup min hold} $gating_side] $file] \t]
    }
  }
}
close $clock_table
close $flop_table
close $path_table
close $gating_table
puts "paths $session: SRAM clock arrival of $clock_pin_count macro clock pins"

# Give the places of the core_clk port and the root gate, for the trunk
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
puts $summary [format "core_clk_port_um\t%.2f\t%.2f" \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set root [$block findInst u_root_gate.u_icg]
if {$root eq "NULL"} {
  error "no root gate u_root_gate.u_icg"
}
set box [$root getBBox]
puts $summary [format "root_gate_um\t%.2f\t%.2f" \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

# Name an instance as the timer does, without the escapes of the layout's names
proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# Find the signal output of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pass through buffers and inverters of any name, so that a chain is followed to what it drives
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# Collect the pins that a net finally drives through buffers and inverters
proc final_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[final_sinks $next]
      }
      continue
    }
    lappend found $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Find the instance that drives a net through buffers and inverters
proc first_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![repeater $inst]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [first_driver [$input getNet]]
      }
    }
  }
  return NULL
}

# Give a register's clock net and the instance that drives it
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$net getName] [plain [$iterm getInst]]]
    }
  }
  return [list [$net getName] -]
}

# Give a buffer's own rising delay midway between early and late, or a dash where no arrival reaches it
proc buffer_delay {inst} {
  set times {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [sta::find_pin [plain $inst]/[[$iterm getMTerm] getName]]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        return -
      }
      dict set times [expr {[$iterm isInputSignal] ? "in" : "out"}] [expr {($early + $late) / 2.0}]
    }
  }
  format %.3f [expr {[dict get $times out] - [dict get $times in]}]
}

# Classify each hold buffer by the pins that its chain finally drives
# A chain that reaches an SRAM pin counts there first, then a scan input, then a register's D pin.
# The slack at that pin is the corner's own check, hold at FF and setup at SS.
if {$corner ne "TT"} {
  set slack_property [dict get {SS slack_max FF slack_min} $corner]
  set table [open $out/${corner}_hold_buffers.tsv w]
  puts $table [join {buffer master area_um2 delay_ps class sink sinks sink_slack_ps launch capture launch_leaf_net capture_leaf_net launch_leaf_driver capture_leaf_driver launch_ps capture_ps} \t]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set sinks [final_sinks [output_net $inst]]
    if {[llength $sinks] == 0} {
      error "hold buffer [$inst getName] drives nothing"
    }
    set class ""
    foreach rank {sram scan functional logic} {
      foreach sink $sinks {
        if {[string match *dbBTerm* $sink]} {
          set kind logic
          set name [$sink getName]
        } else {
          set sink_inst [$sink getInst]
          set pin_name [[$sink getMTerm] getName]
          set name [plain $sink_inst]/$pin_name
          if {[[$sink_inst getMaster] isBlock]} {
            set kind sram
          } elseif {[[$sink_inst getMaster] isSequential] && $pin_name eq "SI"} {
            set kind scan
          } elseif {[[$sink_inst getMaster] isSequential] && $pin_name eq "D"} {
            set kind functional
          } else {
            set kind logic
          }
        }
        if {$kind eq $rank} {
          set class $kind
          set sink_name $name
          set capture $sink
          break
        }
      }
      if {$class ne ""} {
        break
      }
    }
    set slack -
    if {![string match *dbBTerm* $capture]} {
      set slack [get_property [sta::find_pin $sink_name] $slack_property]
      set slack [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    }
    set row [list [$inst getName] [$master getName] [format %.4f $area] [buffer_delay $inst] $class $sink_name [llength $sinks] $slack]
    if {$class eq "scan"} {
      set launch NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set launch [first_driver [$iterm getNet]]
        }
      }
      set capture_inst [$capture getInst]
      lassign [leaf_of $capture_inst] capture_net capture_driver
      set capture_ps [format %.3f $::middle_of([plain $capture_inst]/CLK)]
      if {$launch ne "NULL" && [[$launch getMaster] isSequential]} {
        lassign [leaf_of $launch] launch_net launch_driver
        set launch_ps [format %.3f $::middle_of([plain $launch]/CLK)]
        lappend row [plain $launch] [plain $capture_inst] $launch_net $capture_net $launch_driver $capture_driver $launch_ps $capture_ps
      } else {
        set source [expr {$launch eq "NULL" ? "port" : [plain $launch]}]
        lappend row $source [plain $capture_inst] - $capture_net - $capture_driver - $capture_ps
      }
    } else {
      lappend row - - - - - - - -
    }
    puts $table [join $row \t]
    incr count
  }
  close $table
  if {$count == 0} {
    error "no hold buffer found"
  }
  puts "paths $session: $count hold buffers"
  puts $summary "hold_buffers\t$count"
}

puts $summary "end\tcomplete"
close $summary
puts "paths $session: PASS"
