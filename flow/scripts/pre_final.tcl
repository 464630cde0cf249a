# PARASITICS
# Sourced before the final report writes 6_final. Both corners read the one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/pre_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/pre_final.spef
}
set_propagated_clock [all_clocks]
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# SETUP BY THRESHOLD SWAP
# The extraction here read the partition's RX paths about 15 ps faster than sign-off's (run 023),
# so setup aims at a margin above that. Only master swaps of one footprint are made, so the
# routing stands as it is.
source [file join [file dirname [info script]] vt_swap.tcl]
qos_vt_swap $::env(QOS_SWAP_SETUP_TARGET) $::env(QOS_SWAP_HOLD_MARGIN) 4
puts [format "after the swap: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
