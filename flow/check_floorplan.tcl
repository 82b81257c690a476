# Floorplan and scan targets of the placed block

source $::env(SETTINGS)
set misses 0
set items 0

# Print one item with its figure, and count it if missed
proc judge {name ok figure} {
  incr ::items
  if {$ok} {
    puts [format "ok    %-28s %s" $name $figure]
  } else {
    incr ::misses
    puts [format "MISS  %-28s %s" $name $figure]
  }
}

# Convert database units to microns
proc microns {value} {
  expr {double($value) / $::dbu}
}

# Read the technology, cells and SRAMs, then the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
puts "floorplan check: reading $::env(PLACED_DEF)"
if {[file extension $::env(PLACED_DEF)] eq ".odb"} {
  read_db $::env(PLACED_DEF)
} else {
  read_def $::env(PLACED_DEF)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the flow's settings against the targets
judge "settings utilization" [expr {$core_utilization == 0.54}] "core_utilization $core_utilization (target 0.54)"
judge "settings aspect ratio" [expr {$aspect_ratio == 1.2}] "aspect_ratio $aspect_ratio (target 1.2)"
judge "settings halo" [expr {$macro_halo >= 2.0}] "macro_halo $macro_halo um (at least 2)"
judge "settings pin channel" [expr {$pin_channel >= 10.0}] "pin_channel $pin_channel um (at least 10)"
judge "settings bin channel" [expr {$bin_channel == 14.0}] "bin_channel $bin_channel um (target 14)"
judge "settings taps" [expr {$tap_distance <= 25}] "tap_distance $tap_distance um (at most 25)"
judge "settings signal layers" [expr {$min_signal_layer eq "M1" && $max_signal_layer eq "M7"}] \
  "$min_signal_layer to $max_signal_layer (M1 to M7)"
set pin_layers_ok [expr {[regexp {^M[1-7]$} $pin_layer_horizontal] && [regexp {^M[1-7]$} $pin_layer_vertical]}]
judge "settings pin layers" $pin_layers_ok "$pin_layer_vertical and $pin_layer_horizontal (M7 or below)"
judge "settings chains" [expr {$core_chains == 15 && $ring_chains == 1 && $max_chain_length <= 1100}] \
  "$core_chains on core_clk, $ring_chains on ring_clk, at most $max_chain_length flops"

# Measure the outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die_ratio [expr {$die_height / $die_width}]
set core_ratio [expr {$core_height / $core_width}]
judge "aspect ratio" [expr {abs($die_ratio / 1.2 - 1) <= 0.01 && abs($core_ratio / 1.2 - 1) <= 0.01}] \
  [format "die %.2f x %.2f um (%.4f), core %.2f x %.2f um (%.4f), height over width, 1.2 within 1%%" \
     $die_width $die_height $die_ratio $core_width $core_height $core_ratio]

# Sum the areas of the floorplan's netlist, before taps were added
set floorplan_cells 0.0
set floorplan_macros 0.0
set channel [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $channel
      error "floorplan cell $master_name is in no LEF"
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set floorplan_macros [expr {$floorplan_macros + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set floorplan_cells [expr {$floorplan_cells + $area}]
    }
  }
}
close $channel
if {!$in_components || $floorplan_cells == 0.0} {
  error "no cells in $::env(FLOORPLAN_DEF)"
}

# Check the outline's sizing at the scan netlist, and give the placed figure
set floorplan_utilization [expr {($floorplan_cells + $floorplan_macros) / $core_area}]
judge "utilization at floorplan" [expr {abs($floorplan_utilization - 0.54) <= 0.005}] \
  [format "%.1f%% (cells %.1f + macros %.1f um2 over core %.1f um2, target 54%% within 0.5)" \
     [expr {100 * $floorplan_utilization}] $floorplan_cells $floorplan_macros $core_area]
set placed_cells 0.0
set placed_macros 0.0
set taps {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    set placed_cells [expr {$placed_cells + $area}]
  }
}
set placed_utilization [expr {($placed_cells + $placed_macros) / $core_area}]
judge "utilization placed" 1 [format "%.1f%% (cells %.1f + macros %.1f um2, taps left out)" \
  [expr {100 * $placed_utilization}] $placed_cells $placed_macros]

# Find the edge of a macro that its signal pins face
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$pin getBBox]
    set distances [list \
      west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
      south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {$nearest ni $edges} {
      lappend edges $nearest
    }
  }
  return $edges
}

# Check macro count, orientation and pin edge
proc macros_named {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
proc place_text {inst} {
  set box [$inst getBBox]
  format "%s %s at (%.3f, %.3f), pins %s" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [join [pin_edges $inst] ,]
}
set bin_buffers [macros_named *bin_buf*]
set decision_buffers [macros_named *dec_buf*]
set others {}
foreach inst $macros {
  if {$inst ni $bin_buffers && $inst ni $decision_buffers} {
    lappend others $inst
  }
}
judge "macro count" [expr {[llength $macros] == 8 && [llength $bin_buffers] == 4 && [llength $decision_buffers] == 2}] \
  "[llength $macros] macros, [llength $bin_buffers] bin buffers, [llength $decision_buffers] decision buffers (8, 4, 2)"

# Check the bin buffer columns, west one flush with the core and mirrored
set bin_x [lsort -integer -unique [lmap inst $bin_buffers { [$inst getBBox] xMin }]]
if {[llength $bin_buffers] == 4 && [llength $bin_x] == 2} {
  set west_x [lindex $bin_x 0]
  foreach inst $bin_buffers {
    set box [$inst getBBox]
    if {[$box xMin] == $west_x} {
      set ok [expr {[$box xMin] == [$core xMin] && [$inst getOrient] eq "MY" && [pin_edges $inst] eq "east"}]
      judge "bin buffer west column" $ok "[place_text $inst] (flush west, MY, pins east)"
      set west_edge [$box xMax]
    } else {
      set ok [expr {[$inst getOrient] eq "R0" && [pin_edges $inst] eq "west"}]
      judge "bin buffer east column" $ok "[place_text $inst] (R0, pins west)"
      set east_edge [$box xMin]
    }
  }
  set gap [microns [expr {$east_edge - $west_edge}]]
  judge "bin channel" [expr {abs($gap - 14.0) <= 0.054}] [format "%.3f um between the columns (14 within a site)" $gap]
} else {
  judge "bin buffer columns" 0 "[llength $bin_buffers] bin buffers at [llength $bin_x] x positions (4 in 2 columns)"
}

# Check the decision buffers face the lanes, and list the rest
foreach inst $decision_buffers {
  judge "decision buffer" [expr {[pin_edges $inst] eq "west"}] "[place_text $inst] (pins west)"
}
foreach inst $others {
  judge "macro" 1 [place_text $inst]
}

# Check each pin edge keeps its channel clear of other macros and inside the core
foreach inst $macros {
  set box [$inst getBBox]
  foreach edge [pin_edges $inst] {
    switch $edge {
      west { set clear [expr {[$box xMin] - [$core xMin]}] }
      east { set clear [expr {[$core xMax] - [$box xMax]}] }
      south { set clear [expr {[$box yMin] - [$core yMin]}] }
      north { set clear [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      set beside_x [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
      set beside_y [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
      if {$edge eq "west" && $beside_y && [$other_box xMax] <= [$box xMin]} {
        set clear [expr {min($clear, [$box xMin] - [$other_box xMax])}]
      } elseif {$edge eq "east" && $beside_y && [$other_box xMin] >= [$box xMax]} {
        set clear [expr {min($clear, [$other_box xMin] - [$box xMax])}]
      } elseif {$edge eq "south" && $beside_x && [$other_box yMax] <= [$box yMin]} {
        set clear [expr {min($clear, [$box yMin] - [$other_box yMax])}]
      } elseif {$edge eq "north" && $beside_x && [$other_box yMin] >= [$box yMax]} {
        set clear [expr {min($clear, [$other_box yMin] - [$box yMax])}]
      }
    }
    judge "pin channel" [expr {[microns $clear] >= 10.0}] \
      [format "%s %s edge clear for %.3f um (at least 10)" [$inst getName] $edge [microns $clear]]
  }
}

# Check halos are set and hold no cell
set halo_cells 0
set halo_least ""
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_least 0
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {$halo_least eq "" || $side < $halo_least} {
      set halo_least $side
    }
  }
}
set margin [expr {round(2.0 * $dbu)}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr halo_cells
      break
    }
  }
}
judge "halos" [expr {$halo_least ne "" && $halo_least >= $margin && $halo_cells == 0}] \
  [format "narrowest %.3f um, %d cells within 2 um of a macro (at least 2 um, no cell)" [microns $halo_least] $halo_cells]

# Sort the ports by the die edge they sit on
set sides [dict create]
set port_layers_ok 1
set unplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          set port_layers_ok 0
        }
      }
    }
    continue
  }
  if {[llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {![regexp {^M[1-7]$} [[$shape getTechLayer] getName]]} {
        set port_layers_ok 0
      }
    }
  }
  set box [$port getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  dict set sides $name [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
judge "ports placed" [expr {[llength $unplaced] == 0}] "[dict size $sides] placed, unplaced: [expr {[llength $unplaced] ? $unplaced : {none}}]"
judge "port layers" $port_layers_ok "signal pins on M7 or below, supply pins on M9 only"

# Check each interface's side
set plan {
  {s_bin_*} west
  {m_res_*} east
  {ring_*} north
  {core_clk core_rst_n scan_*} south
}
set planned {}
foreach {patterns side} $plan {
  set total 0
  set wrong {}
  dict for {name found} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr total
        lappend planned $name
        if {$found ne $side} {
          lappend wrong "$name on $found"
        }
        break
      }
    }
  }
  set figure "$total pins, [llength $wrong] elsewhere"
  if {[llength $wrong]} {
    append figure ": [join [lrange $wrong 0 5] {, }]"
  }
  judge "pins $side" [expr {$total > 0 && [llength $wrong] == 0}] "$figure ([join $patterns { }])"
}
set stray {}
foreach name [dict keys $sides] {
  if {$name ni $planned} {
    lappend stray $name
  }
}
judge "pins outside the plan" [expr {[llength $stray] == 0}] [expr {[llength $stray] ? "[llength $stray] ports: [lrange $stray 0 5]" : "none"}]

# Check each antenna's bins lie level with its buffer
set level_misses 0
foreach inst $bin_buffers {
  if {![regexp {(\d+)} [$inst getName] -> antenna]} {
    continue
  }
  set box [$inst getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set port [$block findBTerm "s_bin_tdata\[[expr {32 * $antenna + $bit}]\]"]
    if {$port eq "NULL" || [$port getBBox] eq "NULL"} {
      incr level_misses
      continue
    }
    set pin_box [$port getBBox]
    set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$middle < [$box yMin] || $middle > [$box yMax]} {
      incr level_misses
    }
  }
}
judge "bin pins level" [expr {[llength $bin_buffers] == 4 && $level_misses == 0}] \
  "$level_misses of 128 bin data pins outside their buffer's height"

# Check that only the supplies use M8 and M9
set upper_nets {}
set supply_layers {}
foreach net [$block getNets] {
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply_layers [$net getName] [lsort $layers]
  } elseif {"M8" in $layers || "M9" in $layers} {
    lappend upper_nets [$net getName]
  }
}
set supply_upper [expr {[dict size $supply_layers] > 0}]
dict for {name layers} $supply_layers {
  if {"M8" ni $layers || "M9" ni $layers} {
    set supply_upper 0
  }
}
judge "power layers" [expr {$supply_upper && [llength $upper_nets] == 0}] \
  "[join [lmap {name layers} $supply_layers { format {%s on %s} $name [join $layers ,] }] {; }], [llength $upper_nets] other nets on M8 or M9"

# Find the clock port behind a clock net, through buffers and clock gates
set clock_sources [dict create]
proc clock_port {net} {
  set start $net
  if {[dict exists $::clock_sources $start]} {
    return [dict get $::clock_sources $start]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set port [$term getName]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$port ne "" || $driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  dict set ::clock_sources $start $port
  return $port
}

# Tell whether a net is driven from the scan_en port through buffers
proc driven_by_scan_en {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_en"} {
        return 1
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Follow a net through buffers, inverters and the scan_en output gates to the scan inputs and scan outputs it reaches
# A scan output counts as gated when the path to it passed such a gate.
proc scan_loads {net} {
  set loads {}
  set ::scan_out_gated 0
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gated
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend loads $term
        set ::scan_out_gated $gated
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[[$pin getMTerm] getName] eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend loads $pin
        continue
      }
      set inputs 0
      set output "NULL"
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$inputs == 1 && $output ne "NULL" && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        lappend nets [list [$output getNet] $gated]
      }
      if {[regexp {^AND2} [$master getName]] && $output ne "NULL"} {
        set other [$inst findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]]
        if {[driven_by_scan_en [$other getNet]]} {
          lappend nets [list [$output getNet] 1]
        }
      }
    }
  }
  return $loads
}

# Walk every chain from its scan input
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
  }
}
set on_chain [dict create]
set core_lengths {}
set chain_count 0
set chain_text {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ending "open"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending [expr {[llength $loads] ? "forks into [llength $loads]" : "cut after [expr {$last eq {} ? {scan_in} : $last}]"}]
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* [$load getName]]} {
      set ending [expr {[$load getName] eq "scan_out\[$chain\]" ? "ends" : "reaches [$load getName]"}]
      if {$ending eq "ends" && !$::scan_out_gated} {
        set ending "ends without a scan_en gate"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain $flop]} {
      set ending "loops at [$flop getName]"
      break
    }
    dict set on_chain $flop $chain
    incr length
    set last [$flop getName]
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$flop findITerm QN] getNet]
  }
  set expected [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set ok [expr {$ending eq "ends" && $length > 0 && $length <= $max_chain_length && $clocks eq $expected && ![string match *sync_stage1* $last]}]
  judge "chain $chain" $ok "$length flops on [join $clocks ,] (on $expected, at most $max_chain_length), $ending, last $last"
  if {$chain < $core_chains} {
    lappend core_lengths $length
  }
}
set core_lengths [lsort -integer $core_lengths]
judge "core chains balanced" [expr {[llength $core_lengths] == $core_chains && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "core chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
judge "chain count" [expr {$chain_count == 16}] "$chain_count chains (16)"
judge "scan flops on chains" [expr {$scan_flops > 0 && [dict size $on_chain] == $scan_flops}] \
  "[dict size $on_chain] of $scan_flops scan flops"

# Measure the widest stretch of each row without a tap in it or in a row beside it
set tap_columns [dict create]
foreach inst $taps {
  lassign [$inst getOrigin] x y
  dict lappend tap_columns $y $x
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set widest 0
set widest_row ""
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set columns {}
  foreach neighbour [list [expr {$y - $row_step}] $y [expr {$y + $row_step}]] {
    if {[dict exists $tap_columns $neighbour]} {
      foreach x [dict get $tap_columns $neighbour] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          lappend columns $x
        }
      }
    }
  }
  if {[llength $columns] == 0} {
    incr bare_rows
  }
  set previous [$box xMin]
  foreach x [concat [lsort -integer $columns] [$box xMax]] {
    if {$x - $previous > $widest} {
      set widest [expr {$x - $previous}]
      set widest_row [$row getName]
    }
    set previous $x
  }
}
judge "taps" [expr {[llength $taps] > 0 && [microns $widest] <= 25.0 && $bare_rows == 0}] \
  [format "%d taps, widest gap %.3f um in %s, %d rows with no tap beside them (at most 25 um, none)" \
     [llength $taps] [microns $widest] $widest_row $bare_rows]

# Find clock-tree masters on data nets
# A clock inverter that the repair or synthesis puts on a data net keeps its clock-only sizing and drive, and is
# hidden from the tree's own reports. Its net is a data net where it drives anything but a clock pin.
set clock_cells 0
set on_data {}
foreach inst [$block getInsts] {
  if {![string match CKINV* [[$inst getMaster] getName]]} {
    continue
  }
  incr clock_cells
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$pin getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set sink_master [[$sink getInst] getMaster]
      set clock_pin [expr {[[$sink getMTerm] getSigType] eq "CLOCK" || [[$sink getMTerm] getName] in {CLK clk rclk wclk}}]
      if {!$clock_pin && ![string match CKINV* [$sink_master getName]]} {
        lappend on_data [$inst getName]
        break
      }
    }
  }
}
judge "clock cells on data nets" [expr {[llength $on_data] == 0}] \
  [format "%d of %d CKINV cells drive data pins%s" [llength $on_data] $clock_cells \
     [expr {[llength $on_data] ? ": [lrange $on_data 0 5]" : ""}]]

if {$misses} {
  puts "floorplan check: $misses of $items items missed"
  exit 1
}
puts "floorplan check: all $items items met"
