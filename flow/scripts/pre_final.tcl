# PARASITICS
# Sourced before the final report writes 6_final. Extraction drops the router's patches from the
# database that it runs on, and the GDS then lacks them (seven M2 patches in a first try), so the
# saved database is extracted by a process of its own. Both corners read the one extraction.
set spef $::env(OBJECTS_DIR)/pre_final.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/6_1_fill.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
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

# HOLD BY THRESHOLD SWAP
# Cells on hold paths under the target go one threshold slower while setup at their pins keeps
# the setup target.
qos_vt_hold_swap $::env(QOS_SWAP_HOLD_TARGET) $::env(QOS_SWAP_SETUP_TARGET) 4
puts [format "after the swap: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
