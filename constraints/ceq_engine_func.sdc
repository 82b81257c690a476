# Ancona-CEQ engine, functional mode

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# The core period is the speed grade's, set once for each grade: 889 ps for ceq_engine and 800 ps for
# ceq_engine_1250. Each sign-off configuration gives it in its mode's variables, and make in the environment.
# The port budgets below keep their absolute values in both grades; the crossing bounds follow the period.
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set: give the grade's core period in ps"
}
set core_period $::env(CORE_PERIOD)
set ring_period 4000

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM macros twice as much, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Bin stream
set_input_delay {*}$core_outside -max 355 [get_ports {s_bin_tdata[*] s_bin_tvalid s_bin_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_bin_tdata[*] s_bin_tvalid s_bin_tlast}]
set_output_delay {*}$core_outside -max 400 [get_ports s_bin_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_bin_tready]

# Result stream
set_input_delay {*}$core_outside -max 445 [get_ports m_res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_res_tready]
set_output_delay {*}$core_outside -max 445 [get_ports {m_res_tdata[*] m_res_tuser[*] m_res_tvalid m_res_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_res_tdata[*] m_res_tuser[*] m_res_tvalid m_res_tlast}]

# Register ring
set_input_delay {*}$ring_outside -max 1800 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 1800 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports, chain 15 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Bound the reset inputs to one core cycle, because each clears the first stage of its synchronizer asynchronously
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop their hold checks, because the synchronizers take care of the release
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound each reset to the handshake outputs that it forces low beside the pin. The output delay counts within the
# bound, so each path gets its clock's period less the port's budget outside, and the port reads low at the second
# edge after the reset asserts, the first edge at which the logic behind it is in reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {s_bin_tready m_res_tvalid}]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# Bound the crossings to one core cycle, because four-phase handshakes through two-flop synchronizers qualify the held data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold across the crossings, because the receiving synchronizers sample asynchronously
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
