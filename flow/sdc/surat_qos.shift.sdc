source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name lclk -period 10000 [get_ports lclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -setup 33 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk rclk}]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: both resets bypass their synchronizers and are controlled from the pins.
set_case_analysis 1 [get_ports test_mode]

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

# RCLK PORTS
# The ring, its reset and scan chains 34 and 35 are on rclk.
set rclk_inputs [get_ports {ring_in* rrst_n scan_in[34] scan_in[35]}]
set rclk_outputs [get_ports {ring_out* scan_out[34] scan_out[35]}]
set_input_delay {*}$rclk_outside -max 2000 $rclk_inputs
set_input_delay {*}$rclk_outside -min 0 $rclk_inputs
set_output_delay {*}$rclk_outside -max 2000 $rclk_outputs
set_output_delay {*}$rclk_outside -min 0 $rclk_outputs

# LCLK PORTS
set lclk_inputs [concat [get_ports -filter "direction == input" {noc* ucie*}] \
  [get_ports {lrst_n test_mode scan_en bist_start}]]
set lclk_outputs [concat [get_ports -filter "direction == output" {noc* ucie*}] \
  [get_ports {bist_done bist_fail[*]}]]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend lclk_inputs [get_ports scan_in\[$chain\]]
  lappend lclk_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$lclk_outside -max 2000 $lclk_inputs
set_input_delay {*}$lclk_outside -min 0 $lclk_inputs
set_output_delay {*}$lclk_outside -max 2000 $lclk_outputs
set_output_delay {*}$lclk_outside -min 0 $lclk_outputs
