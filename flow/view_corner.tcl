# Liberty of one corner for the view checks

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(TIMING_CORNER)
if {$corner ni {ss tt ff}} {
  error "no corner '$corner'"
}
set tag [string toupper $corner]

# Read the LVT and SLVT cells, the RVT port drivers and clock gate, and the typical SRAM views
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
foreach master {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}
