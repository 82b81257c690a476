# Self-test input of the metal-only ECO: thirty majority stages beside the sequencer, more than its region holds

set count_n [pin_net [cell {u_decision_store.compare_changes[0]}] QN]
set carry $count_n
for {set stage 0} {$stage < 30} {incr stage} {
  set carry [gate AOI22 too_many_$stage -at u_ctrl_gate.u_icg $count_n $count_n $carry $carry]
}
