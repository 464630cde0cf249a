# PARTITION INPUTS
# The partition's timing views (write_timing_model) give its inputs no transition limit, so
# repair does not see the slew at them, while the first cell behind each input has the library's
# 320 ps at SS. On run 029's routed top 214 inputs were over it, up to 1,136 ps (u_cfg's response
# data into u_part0), and flat timing read -77.8 ps on u_cfg's address into u_part3, whose pin
# saw 1,044 ps. Each input over the limit on this stage's estimate gets a buffer beside its pin,
# whose own input carries the limit, so that the repair below buffers the wire up to it. Nets from
# a top port are left alone: the adapter inputs reach the RX registers over bare stubs, whose
# timing the partition's clock pin sets (post_cts.tcl).
#
# A constant input's tie cell is moved beside the pin instead. Run 032 buffered a constant input
# of u_part3 beside its pin, and the tie cell in u_broker drove that buffer over 196 um of wire
# (366 ps at FF at sign-off).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    lappend partitions $inst
  }
}
proc partition_inputs {partitions} {
  set iterms {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Synthesis gives each constant input a tie cell of its own (20 of them, in u_broker), which
# placement leaves where it likes. Each is moved beside its pin, with global routing held
# incremental around the moves and the estimate made again before the slew is read. A tie cell
# with other loads stays where it is, and its pin is left to the buffers below.
set moved_ties 0
set shared_ties 0
global_route -start_incremental
foreach iterm [partition_inputs $partitions] {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    incr shared_ties
    continue
  }
  set box [$iterm getBBox]
  [$driver getInst] setLocation [$box xMin] [$box yMin]
  incr moved_ties
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 959 "constant partition inputs: $moved_ties tie cells moved beside their pins, $shared_ties shared with other loads left"

set input_buffers 0
set input_worst 0.0
foreach iterm [partition_inputs $partitions] {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $pin_name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 320.0} {
    continue
  }
  set input_worst [expr {max($input_worst, $slew)}]
  set box [$iterm getBBox]
  incr input_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list $pin_name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name partition_input_$input_buffers -net_name partition_input_net_$input_buffers
}
utl::info FLW 957 [format "%d partition inputs over 320 ps at SS (worst %.0f ps) got a buffer beside the pin" \
  $input_buffers $input_worst]

# SLEW AFTER TIMING REPAIR
# The stage repairs slew before its setup and hold repair, which then removes and moves buffers,
# and nothing checks slew after it. Sign-off of run 019 found 645 pins over the limit at SS, among
# them BUFx6f buffers in u_cfg with eight loads over 260 um of wire and the BUFx2 drivers of the
# constant adapter pins, which run 300 to 410 um down the channels. A second pass mends slew on
# the global route's estimate, with margin against the extracted wire, and setup and hold are
# repaired once more without buffer removal, so that the new buffers stay.
# The margin is 35%. With 20%, run 032's sign-off still found 33 pins over 320 ps at SS, up to
# 450 ps: BUFx3 cells driving 150 to 210 um of the configuration and ring buses on M4 and M6.
# Sign-off's extraction gave those wires 0.25 to 0.27 fF/um against the estimate's 0.19 fF/um on
# M4 (1.3 to 1.45 times), and their slew follows the load, so the estimate has to stay under
# 320 ps / 1.45, about 220 ps.
repair_design -slew_margin 35 -cap_margin 10 -verbose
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
