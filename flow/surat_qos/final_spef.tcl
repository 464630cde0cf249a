# SPEF PER CORNER
# The platform has one set of extraction rules, so both corners read the same extraction,
# each by its own read_spef -corner so that hold at the fast corner is annotated too.
foreach corner {slow fast} {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
