# Ancona-CEQ engine limits, 1,250 MHz grade

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power while active, for drop and power
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# Core and ring clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Bin stream, capture fabric adjacent
[[timing.port]]
name = ["s_bin_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# Result stream, DMA farther off
[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Clock drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload throughput
[[goal]]
figure = "bench_lane_cycles_per_vector"
max = 16.16

# No beat lost under random ready
[[goal]]
figure = "bench_beats_lost"
max = 0

# Outline at RTL freeze: 186.46 x 223.02 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41590
