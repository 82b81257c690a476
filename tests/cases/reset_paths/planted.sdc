# Planted reset paths, constrained as the functional mode constrains the block

create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_input_delay -clock core_clk 355 [get_ports s_bin_tvalid]
set_output_delay -clock core_clk 400 [get_ports s_bin_tready]
set_output_delay -clock core_clk 445 [get_ports m_res_tvalid]
set_output_delay -clock ring_clk 1800 [get_ports ring_out_valid]
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {s_bin_tready m_res_tvalid}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
