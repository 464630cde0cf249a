# SLEW AFTER TIMING REPAIR
# The stage repairs slew before its setup and hold repair, which then removes and moves buffers,
# and nothing checks slew after it. Sign-off of run 019 found 645 pins over the limit at SS, among
# them BUFx6f buffers in u_cfg with eight loads over 260 um of wire and the BUFx2 drivers of the
# constant adapter pins, which run 300 to 410 um down the channels. A second pass mends slew on
# the global route's estimate, with a fifth of margin against the extracted wire, and setup and
# hold are repaired once more without buffer removal, so that the new buffers stay.
repair_design -slew_margin 20 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -max_buffer_percent 33 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations after the second pass: [sta::max_slew_violation_count]"

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# The stage wrote its guides before this hook, so they are written again for detailed routing.
write_guides $::env(RESULTS_DIR)/route.guide
