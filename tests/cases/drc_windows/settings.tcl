# Floorplan bands of the small test design

set macro_halo 1.0
set pin_channel 3.0
set bin_channel 5.0
set solver_band 8.0
set result_band 5.0
