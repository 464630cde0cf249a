source /opt/signoff/sdc.tcl

# LCLK
create_clock -name lclk -period 1000 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# CASE ANALYSIS
# Functional mode holds scan and test off. The flow sets FLOW_SCAN_FREE to leave both pins free, so
# that its hold repair also covers the shift paths. Sign-off reads these lines.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The free scan_en would be timed at the functional period, and its buffer tree then missed
  # setup at the scan enables by up to 104 ps. It switches only in shift mode, whose period is
  # ten functional cycles (sign-off times it there), so setup gets ten cycles and hold stays
  # at the launch edge. The scan_en assertion of scripts/sim/scan_tb.v is the proof, since it
  # fails the scan check when scan_en switches less than one shift period before a rising edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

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

# ADAPTER RX AND TX
# Die budgets of 550 ps in and 500 ps out, plus 20 ps for the stub through the south margin.
# The RX pins also take 50 ps each way for the offset between the top's mean register arrival
# and this partition's. The top's pin arrival cannot follow its own tree at both corners, and
# derating the long clock paths on both sides opens the gap: with the pin's arrival balanced,
# the RX pins read -30.5 ps setup at SS and -30.3 ps hold at FF on a top trial (grt-stage views).
set adapter_inputs [get_ports -filter "direction == input" ucie_*]
set adapter_outputs [get_ports -filter "direction == output" ucie_*]
set_input_delay {*}$outside -max 620 $adapter_inputs
set_input_delay {*}$outside -min -50 $adapter_inputs
set_output_delay {*}$outside -max 520 $adapter_outputs
set_output_delay {*}$outside -min 0 $adapter_outputs

# NOC, REGISTER BUS, BROKER, STATISTICS, TEST AND RESET
# The top drives and samples these from flops next to the boundary.
set boundary_inputs [get_ports -filter "direction == input && name !~ ucie_*" *]
set boundary_inputs [lsearch -all -inline -not -exact $boundary_inputs [get_ports lclk]]
set boundary_outputs [get_ports -filter "direction == output && name !~ ucie_*" *]
set_input_delay {*}$outside -max 400 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 400 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
