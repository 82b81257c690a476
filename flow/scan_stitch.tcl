# Scan chain stitching

source flow/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_port.tcl

# Sort the scan flops of each clock
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Order flops in vertical strips, one a chain, walking up and down in turn
proc strip_chains {flops count} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lsort -real -index 2 [lrange $flops $first $last]]
    if {$chain % 2} {
      set strip [lreverse $strip]
    }
    lappend chains [lmap flop $strip { lindex $flop 0 }]
  }
  return $chains
}
set chains [concat [strip_chains [dict get $domains core_clk] $core_chains] [strip_chains [dict get $domains ring_clk] $ring_chains]]

# Keep a synchronizer's first stage off the end of a chain, since the crossing check reads it as a capture flop
proc last_not_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "a chain holds only synchronizer stages"
}

# Stitch scan_in[i] through the chain to scan_out[i], each flop's QN into the next one's SI
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {$scan_out_gate_master eq "NULL"} {
  error "no AND2x2_ASAP7_75t_L for the scan output gates"
}
set index 0
foreach chain $chains {
  set chain [last_not_synchronizer $chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Replace the constant on scan_out[i] by the chain's last flop.
  # Synthesis may drive the port from a tie through a buffer, so both go.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    foreach pin [$old_net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set driver [$pin getInst]
      set inputs {}
      foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
          lappend inputs [$driver_pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        set remaining [$input getITerms]
        if {[llength $remaining] == 1} {
          set source [[lindex $remaining 0] getInst]
          if {[string match TIE* [[$source getMaster] getName]]} {
            odb::dbInst_destroy $source
          }
        }
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  # Gate the chain's end with scan_en, so that the port stays low in functional mode.
  # The last flop has no reset, and an unknown there would reach the port after reset.
  set last_box [[lindex $chain end] getBBox]
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated_net
  $scan_out connect $gated_net

  set length [llength $chain]
  puts "chain $index: $length flops, ends on [[lindex $chain end] getName]"
  if {$length > $max_chain_length} {
    puts "chain $index is longer than $max_chain_length flops"
  }
  incr index
}
