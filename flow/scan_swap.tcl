# Scan flop swap

# Replace each plain flop by its scan twin, keeping name and nets, with its shift enable on scan_en.
# The flops with an asynchronous reset have no twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Loop the shift input back to the flop's own output until the chains are stitched, so that no pin floats
  [$scan_inst findITerm SI] connect [dict get $pins QN]
  incr swapped
}
puts "scan flops swapped in: $swapped"

# Put the test enable of every clock gate on scan_en, so that shift clocks every chain.
# Synthesis ties the test enable of the gates that it infers low.
set gates_moved 0
set gates_on_scan 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net ne "NULL" && [$test_net getName] eq [$scan_enable getName]} {
    incr gates_on_scan
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_moved
}
puts "clock gates moved onto scan_en: $gates_moved (already on it: $gates_on_scan)"

# Remove the tie cells that drove nothing but those test enables
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr ties_removed
  }
}
puts "unused tie cells removed: $ties_removed"
