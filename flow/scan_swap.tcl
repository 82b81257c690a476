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
