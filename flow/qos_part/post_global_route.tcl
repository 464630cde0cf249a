# SLEW AFTER THE FANOUT SPLIT
# The repair above splits wide nets with BUFx2 buffers of 32 loads each and checks no slew after
# the split. Such buffers were 40 of the 46 nets that extraction put over the limit on the first
# routed block with the fanout limit, so a second pass mends them on the global route's estimate.
# Its wire buffers on the long SRAM inputs cost up to 84 ps of setup, and its stronger drivers
# speed up scan-enable paths, so setup and hold are repaired again after it, as the stage itself
# does after its first pass.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations after the second pass: [sta::max_slew_violation_count]"
write_guides $::env(RESULTS_DIR)/route.guide
