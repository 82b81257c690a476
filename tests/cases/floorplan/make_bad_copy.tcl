# Bad copy of a placed block

source $::env(SETTINGS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Turn the first bin buffer to R0, so that its pins face the core's west edge
foreach inst [$block getInsts] {
  if {[string match *bin_buf* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x_now y_now
    set after [$inst getBBox]
    $inst setLocation [expr {$x_now + $x - [$after xMin]}] [expr {$y_now + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

# Move s_bin_tvalid to the east edge
set port [$block findBTerm s_bin_tvalid]
set pin [lindex [$port getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$pin setPlacementStatus PLACED
puts "moved s_bin_tvalid to the east edge"

# Cut one chain at the shift input of a scan flop in its middle
set cut 0
foreach inst [$block getInsts] {
  set shift_input [$inst findITerm SI]
  if {$shift_input ne "NULL" && [incr cut] == 1000} {
    $shift_input disconnect
    puts "cut the chain at [$inst getName]"
    break
  }
}

# Drive scan_out[15] from its chain's last flop straight, passing by the scan_en gate
set scan_out [$block findBTerm "scan_out\[15\]"]
set gate [[[$scan_out getNet] getFirstOutput] getInst]
while {[string match BUF* [[$gate getMaster] getName]]} {
  set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
}
set chain_end [[$gate findITerm A] getNet]
$scan_out disconnect
$scan_out connect $chain_end
puts "cut the gate [$gate getName] out of scan_out\[15\]"

# Put a clock inverter in place of the first data inverter that drives a register's D pin
set planted 0
foreach inst [$block getInsts] {
  if {![string match INVx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [lsearch -exact [lmap sink [$net getITerms] {[$sink getMTerm] getName}] D] >= 0} {
    $inst swapMaster [[ord::get_db] findMaster CKINVDCx5p33_ASAP7_75t_L]
    puts "planted CKINVDCx5p33 at [$inst getName]"
    set planted 1
    break
  }
}
if {!$planted} {
  error "no data inverter found to plant a clock inverter on"
}

write_def $::env(BAD_DEF)
