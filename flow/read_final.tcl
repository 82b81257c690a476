# Final layout at one corner, for the checks of the layout

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read one corner of the LVT and SLVT cells, the RVT port drivers and clock gate, and the SRAM views
# Each corner runs in a session of its own, since with several loaded a clock's latency mixes them.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss tt ff}} {
  error "no corner '$corner'"
}
set tag [string toupper $corner]
puts "$::final_title: corner $corner"
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the routed layout and its parasitics
puts "$::final_title: reading $::env(FINAL_DEF)"
read_def $::env(FINAL_DEF)
puts "$::final_title: reading $::env(FINAL_SPEF)"
read_spef $::env(FINAL_SPEF)

# Read the constraints with the tree built, so that clocks are propagated
set ::clock_tree_built 1
source $::env(SDC)
foreach clock {core_clk ring_clk} {
  if {![[sta::find_clock $clock] is_propagated]} {
    error "$clock is not propagated after the constraints"
  }
}
