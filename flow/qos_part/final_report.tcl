# PARASITICS BY CORNER
# The ASAP7 extraction rules hold one model, so every corner reads the same SPEF. Each corner is
# annotated on its own because a single read_spef leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# FLOW VIEW OF TIMING
# Scan pins are free here, as everywhere in the flow.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
