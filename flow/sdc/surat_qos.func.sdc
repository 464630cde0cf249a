source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name rclk -period 909 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -setup 33 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk rclk}]

# MODE
# The flow sets FLOW_SCAN_FREE, so that the scan shift paths get hold repair as well.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  # Flow only: both test pins are static in every mode and feed both clock domains, so no
  # timed path starts at them.
  set_false_path -from [get_ports {scan_en test_mode}]
} else {
  # Functional mode: no scan shift.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: both resets pass through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The statistics macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
# The statistics macros have a typical view only.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" ucie*]

set lclk_outside [at_mean_arrival lclk]
set rclk_outside [at_mean_arrival rclk]

# NOC PORTS (lclk)
set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$lclk_outside -max 400 $noc_inputs
set_input_delay {*}$lclk_outside -min 0 $noc_inputs
set_output_delay {*}$lclk_outside -max 400 $noc_outputs
set_output_delay {*}$lclk_outside -min 0 $noc_outputs

# ADAPTER PORTS (lclk)
set ucie_inputs [get_ports -filter "direction == input" ucie*]
set ucie_outputs [get_ports -filter "direction == output" ucie*]
set_input_delay {*}$lclk_outside -max 550 $ucie_inputs
set_input_delay {*}$lclk_outside -min 0 $ucie_inputs
set_output_delay {*}$lclk_outside -max 500 $ucie_outputs
set_output_delay {*}$lclk_outside -min 0 $ucie_outputs

# RING PORTS (rclk)
set ring_inputs [get_ports -filter "direction == input" ring*]
set ring_outputs [get_ports -filter "direction == output" ring*]
set_input_delay {*}$rclk_outside -max 320 $ring_inputs
set_input_delay {*}$rclk_outside -min 0 $ring_inputs
set_output_delay {*}$rclk_outside -max 320 $ring_outputs
set_output_delay {*}$rclk_outside -min 0 $ring_outputs

# TEST PORTS
# Scan chains 34 and 35 run through the ring stages on rclk, all others on lclk.
set lclk_test_inputs [get_ports {test_mode scan_en bist_start}]
set lclk_test_outputs [get_ports {bist_done bist_fail[*]}]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend lclk_test_inputs [get_ports scan_in\[$chain\]]
  lappend lclk_test_outputs [get_ports scan_out\[$chain\]]
}
set rclk_test_inputs [get_ports {scan_in[34] scan_in[35]}]
set rclk_test_outputs [get_ports {scan_out[34] scan_out[35]}]
set_input_delay {*}$lclk_outside -max 400 $lclk_test_inputs
set_input_delay {*}$lclk_outside -min 0 $lclk_test_inputs
set_output_delay {*}$lclk_outside -max 400 $lclk_test_outputs
set_output_delay {*}$lclk_outside -min 0 $lclk_test_outputs
set_input_delay {*}$rclk_outside -max 400 $rclk_test_inputs
set_input_delay {*}$rclk_outside -min 0 $rclk_test_inputs
set_output_delay {*}$rclk_outside -max 400 $rclk_test_outputs
set_output_delay {*}$rclk_outside -min 0 $rclk_test_outputs

# RESETS
# lrst_n and rrst_n are asynchronous at the pins, and each enters the first stage of a
# three-flop synchronizer of its own clock. Each pin gets the test pins' budget against its own
# clock, so that the timer starts a clocked path there. The path into the first stage is then
# bounded by one period without clock latency, and has no hold requirement, because the
# synchronizer takes the metastability. The budget counts from the clock's ideal edge, not from
# the mean register arrival: -ignore_clock_latency leaves a reference pin's latency in the
# input arrival, which after the tree put 790 ps of clock latency into the bound.
set_input_delay -clock lclk -max 400 [get_ports lrst_n]
set_input_delay -clock lclk -min 0 [get_ports lrst_n]
set_input_delay -clock rclk -max 400 [get_ports rrst_n]
set_input_delay -clock rclk -min 0 [get_ports rrst_n]
# The first stage is sync_stage[0] in the database and sync_stage\[0\] in a written netlist, and
# only sync_stage*0* matches both.
set lclk_sync_first [get_pins u_reset/u_lclk_sync/sync_stage*0*/D]
set rclk_sync_first [get_pins u_reset/u_rclk_sync/sync_stage*0*/D]
if {[llength $lclk_sync_first] != 1 || [llength $rclk_sync_first] != 1} {
  error "reset synchronizers: [llength $lclk_sync_first] lclk and [llength $rclk_sync_first] rclk first stages found, not one each"
}
# lrst_n into its synchronizer: asynchronous, bounded to one lclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports lrst_n] -to $lclk_sync_first
# lrst_n into its synchronizer: asynchronous, so no hold check.
set_false_path -hold -from [get_ports lrst_n] -to $lclk_sync_first
# rrst_n into its synchronizer: asynchronous, bounded to one rclk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rrst_n] -to $rclk_sync_first
# rrst_n into its synchronizer: asynchronous, so no hold check.
set_false_path -hold -from [get_ports rrst_n] -to $rclk_sync_first
