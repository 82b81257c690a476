# Layout settings by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set flavours {L SL R}
set tap_master TAPCELL_ASAP7_75t_L
set sram_masters {fakeram_256x128 fakeregfile_64x64}

# Floorplan
set core_utilization 0.54
# Release 1.1's core, which the later releases keep
set core_size {182.142 218.700}
set aspect_ratio 1.2
set core_margin 2.16
set macro_halo 2.0
set bin_channel 14.0
set pin_channel 10.0
set solver_band 30.0
set result_band 15.0
set tap_distance 25
set min_signal_layer M1
set max_signal_layer M7
# Routed signal wires start on M2, since a wire over a cell pin on M1 breaks the V0 width rule (V0.M1.AUX.3).
# Pins are still entered from M2.
set bottom_signal_layer M2
set pin_layer_horizontal M6
set pin_layer_vertical M5

# Scan
set core_chains 15
set ring_chains 1
# The sixteen scan ports leave 15 chains for about 16,000 core flops, so a chain
# holds about 1,050 of them.
set max_chain_length 1100

# Placement
set place_density 0.62
