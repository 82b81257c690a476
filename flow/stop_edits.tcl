# No-progress stop, as point edits on the release 1.3 netlist

# Resets, taken where the sequencer's and the ring's registers read them
set core_reset [trace {u_ctrl.issue_mode[1]} D {O2A1O1I* C}]
set core_running [trace {u_ctrl.issue_mode[1]} D {O2A1O1I* C BUF* A CKINV* A}]
set ring_write_data [pin_net [cell {u_ring_node.pass_limit[0]}] D]
set ring_data_n [trace {u_ring_node.pass_limit[0]} D {NOR2* A}]
set ring_reset [trace {u_ring_node.pass_limit[0]} D {NOR2* B}]

# Ring frame fields, taken from the decode of CONTROL's write
set control_write [trace_net [pin_net [clock_gate_of {u_ring_node.pass_limit[0]}] ENA] {OR2* A}]
set address_high_n [trace_net $control_write {NOR3* B}]
set write_n [trace_net $control_write {NOR3* C}]
set address_low_zero [trace_net $control_write {NOR3* A NAND3* C}]
set address_0_n [trace_net $control_write {NOR3* A NAND3* A INV* A}]
set address_1_n [trace_net $control_write {NOR3* A NAND3* B}]
set serve_n [trace_net $control_write {NOR3* C NAND2* A INV* A}]
set frame_write [trace_net $control_write {NOR3* C NAND2* B}]
set frame_read [trace_net $control_write {NOR3* C NAND2* B INV* A}]

# Decode address 0x03 beside CONTROL's decode
set decode {u_ring_node.pass_limit[0]}
set response {u_ring_node.ring_out_data[0]}
set address_3_low [gate NOR2 stop_address_low -at $decode $address_0_n $address_1_n]
set address_3_part_n [gate NAND2 stop_address_part -at $decode $address_3_low $address_low_zero]
set address_3_n [gate OR2 stop_address -at $decode $address_3_part_n $address_high_n]
set stop_write [gate NOR2 stop_write -at $decode $address_3_n $write_n]
set stop_served [gate NOR2 stop_served -at $decode $address_3_n $serve_n]

# STOP: written from bit 0 after the hold delay of CONTROL's bit 0, cleared in the ring reset
set stop_load [gate OR2 stop_load -at spare_ring_0_gate $stop_write $ring_reset]
gate_enable ring_0 stop_load $stop_load
set stop_n [flop spare_ring_0_flop0 stop $ring_write_data]

# Read and write response of STOP on bit 0
set stop_value [gate AOI22 stop_value -at $response $frame_write $ring_data_n $frame_read $stop_n]
set stop_read_n [gate NAND2 stop_read -at $response $stop_served $stop_value]
set response_0 [pin_net [cell {u_ring_node.ring_out_data[0]}] D]
set response_0_n [gate INV response_0 -at {u_ring_node.ring_out_data[0]} $response_0]
set response_0_stop [gate NAND2 response_0_stop -at {u_ring_node.ring_out_data[0]} $response_0_n $stop_read_n]
move_pin [pin [cell {u_ring_node.ring_out_data[0]}] D] $response_0_stop

# INFO: map version 3 sets bit 16, whose register lies at the far end of the frame's bits
set info_served [trace {u_ring_node.ring_out_data[1]} D {NAND3* B AOI211* B}]
set response_16 [pin_net [cell {u_ring_node.ring_out_data[16]}] D]
set info_served_far [gate BUF info_served -at {u_ring_node.ring_out_data[1]} $info_served]
set response_16_version [gate OR2 response_16_version -at {u_ring_node.ring_out_data[16]} $response_16 $info_served_far]
move_pin [pin [cell {u_ring_node.ring_out_data[16]}] D] $response_16_version

# Snapshot of STOP, taken with the configuration and held through the ring reset
set snapshot_load [pin_net [clock_gate_of {u_cdc_config.snapshot[0]}] ENA]
set snapshot_open [gate OR2 snapshot_stop_load -at spare_ring_1_gate $snapshot_load $ring_reset]
gate_enable ring_1 snapshot_stop_load $snapshot_open
set snapshot_keep [gate INV snapshot_keep -at spare_ring_1_flop0 $snapshot_load]
set snapshot_stop_n [pin_net [cell spare_ring_1_flop0] QN]
set snapshot_next [gate AOI22 snapshot_stop_next -at spare_ring_1_flop0 $snapshot_load $stop_n $snapshot_keep $snapshot_stop_n]
flop spare_ring_1_flop0 snapshot_stop $snapshot_next

# The core's copy of STOP, taken with the configuration behind the root gate
gate_enable cdc_0 group_stop_load [pin_net [clock_gate_of {u_cdc_config.group_config[32]}] ENA]
set group_stop_next [gate NOR2 group_stop_next -at spare_cdc_0_flop0 $core_reset $snapshot_stop_n]
set group_stop_n [flop spare_cdc_0_flop0 group_stop $group_stop_next]

# Clock gates of the previous count and the flag: open when a pass has been compared, and in reset.
# The crossing's cluster hangs on the root gate, so it also takes the sequencer gate's enable, which closes on the stall.
set pass_done_n [pin_net [cell u_decision_store.pass_done] QN]
set previous_load [gate NAND2 previous_load -at spare_ctrl_1_gate $pass_done_n $core_running]
gate_enable ctrl_0 previous_load $previous_load
gate_enable ctrl_1 previous_load $previous_load
set sequencer_enable [pin_net [cell u_ctrl_gate.u_icg] ENA]
set previous_load_root [gate AND2 previous_load_root -at spare_cdc_1_gate $sequencer_enable $previous_load]
gate_enable cdc_1 previous_load_root $previous_load_root

# Previous count: the compared pass's count, cleared in reset
set previous_flops {
  spare_ctrl_0_flop0 spare_ctrl_0_flop1 spare_ctrl_1_flop0 spare_ctrl_1_flop1 spare_ctrl_1_flop2 spare_ctrl_1_flop3
  spare_ctrl_1_flop4 spare_ctrl_1_flop5 spare_ctrl_1_flop6 spare_ctrl_1_flop7 spare_cdc_1_flop0 spare_cdc_1_flop1
  spare_cdc_1_flop2
}
for {set bit 0} {$bit < 13} {incr bit} {
  set count_n($bit) [pin_net [cell "u_decision_store.compare_changes\[$bit\]"] QN]
  set spare [lindex $previous_flops $bit]
  set count($bit) [gate NOR2 previous_next_$bit -at $spare $core_reset $count_n($bit)]
  set previous_n($bit) [flop $spare previous_changes_$bit $count($bit)]
}

# Count of this pass at least the previous one: the carry out of count + ~previous + 1, twelve majority stages
# of alternating polarity. The stages read the count itself, not the reset term of the previous count's input,
# which would put the slow reset tree ahead of the whole chain.
set count_p(0) [gate INV count_0 $count_n(0)]
set carry_n [gate NOR2 compare_carry_0 $count_p(0) $previous_n(0)]
for {set bit 1} {$bit < 13} {incr bit} {
  if {$bit % 2} {
    set previous [gate INV previous_$bit $previous_n($bit)]
    set half [gate XOR2 compare_half_$bit $count_n($bit) $previous_n($bit)]
    set carry [gate OAI22 compare_carry_$bit $count_n($bit) $previous $carry_n $half]
  } else {
    set count_p($bit) [gate INV count_$bit $count_n($bit)]
    set half [gate XNOR2 compare_half_$bit $count_n($bit) $previous_n($bit)]
    set carry_n [gate AOI22 compare_carry_$bit $count_p($bit) $previous_n($bit) $carry $half]
  }
}
set no_progress_next [gate NOR2 no_progress_next -at spare_cdc_1_flop3 $core_reset $carry_n]
set no_progress_n [flop spare_cdc_1_flop3 no_progress $no_progress_next]

# Early issue after pass 1 only, with the rule on
set threshold_seen_n [pin_net [cell u_ctrl.changes_over_threshold] QN]
set issue_test [loads_of $threshold_seen_n]
if {[llength $issue_test] != 1} {
  error "metal eco: the threshold comparison feeds [llength $issue_test] gates"
}
set threshold_seen [gate INV threshold_seen -at [[[lindex $issue_test 0] getInst] getName] $threshold_seen_n]
set early_issue_n [gate NAND2 early_issue -at [[[lindex $issue_test 0] getInst] getName] $threshold_seen $group_stop_n]
move_pin [lindex $issue_test 0] $early_issue_n

# Threshold with no progress: every bit set, so that the pass ends by the threshold tests of the issue, the end
# and the status beat
set threshold_closed_n [gate OR2 threshold_open $group_stop_n $no_progress_n]
for {set bit 0} {$bit < 13} {incr bit} {
  set index [expr {32 + $bit}]
  set threshold_n [pin_net [cell "u_cdc_config.group_config\[$index\]"] QN]
  set inverter ""
  set others {}
  foreach term [loads_of $threshold_n] {
    if {[string match INV* [[[$term getInst] getMaster] getName]] && $inverter eq ""} {
      set inverter [$term getInst]
    } else {
      lappend others $term
    }
  }
  if {$inverter eq ""} {
    error "metal eco: threshold bit $bit has no inverter"
  }
  set threshold [gate NAND2 threshold_$bit -at [$inverter getName] $threshold_n $threshold_closed_n]
  move_loads [pin_net $inverter Y] $threshold
  leave_dead $inverter
  if {[llength $others] > 0} {
    set threshold_n_new [gate INV threshold_n_$bit -at [[[lindex $others 0] getInst] getName] $threshold]
    foreach term $others {
      move_pin $term $threshold_n_new
    }
  }
}
