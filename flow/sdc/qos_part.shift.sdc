source /opt/signoff/sdc.tcl

# LCLK
create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# CASE ANALYSIS
# Shift mode: every scan flop takes SI, and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" *]
set_load 10 [get_ports -filter "direction == output" ucie_*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

set outside [at_mean_arrival lclk]

# ALL PORTS
# The tester drives and samples every port at 100 MHz.
set shift_inputs [get_ports -filter "direction == input" *]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports lclk]]
set shift_outputs [get_ports -filter "direction == output" *]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
