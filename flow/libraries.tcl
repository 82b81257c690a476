# Kit views

source flow/settings.tcl

# Read the technology, cells and SRAMs
proc read_kit_lef {} {
  global platform flavours sram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Read one corner's LVT and SLVT cells, the RVT port drivers and clock gate, and the SRAM views, into a named
# corner where one is given. The SRAMs have a typical view only, so every corner reads it and the constraints
# derate it.
proc read_corner_liberty {tag {corner ""}} {
  global lib_dir sram_masters
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {LVT SLVT} {
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
  }
  read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  foreach master $sram_masters {
    read_liberty {*}$option $lib_dir/$master.lib
  }
}
