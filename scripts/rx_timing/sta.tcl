set lib_dir $::env(RX_LIB_DIR)
set out $::env(RX_OUT)
set corner $::env(RX_CORNER)

# READ
foreach group {AO INVBUF OA SIMPLE} {
  foreach path [glob $lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib.gz] {
    read_liberty $path
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_verilog $out/qos_rx.v
link_design qos_rx

# CONSTRAINTS
# Ideal clock and zero input delay, so that a setup slack of S at a pin is a setup requirement
# of 1000 - S ps and a hold slack of H a hold requirement of -H ps.
create_clock -name lclk -period 1000 [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock lclk $inputs
set_output_delay 0 -clock lclk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# RX PINS
# Each port gives the worst bit at either check. A path end is valid only until the next search,
# so each one is read at once.
puts "RX PIN REQUIREMENTS $corner (ps)"
puts [format "%-16s %8s %8s  %s" port setup hold "worst setup endpoint"]
foreach port {ucie_rx_valid ucie_rx_data ucie_rx_tag ucie_rx_beat ucie_rx_err ucie_rx_credit} {
  set setup_ask -1e9
  set hold_ask -1e9
  set endpoint ""
  foreach pin [get_ports ${port}*] {
    set path [find_timing_paths -from $pin -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
      puts "RX TIMING FAIL: no setup path from [get_full_name $pin]"
      exit 1
    }
    set ask [expr {1000 - [get_property [lindex $path 0] slack]}]
    if {$ask > $setup_ask} {
      set setup_ask $ask
      set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    }

    set path [find_timing_paths -from $pin -path_delay min -group_path_count 1]
    if {[llength $path] == 0} {
      puts "RX TIMING FAIL: no hold path from [get_full_name $pin]"
      exit 1
    }
    set hold_ask [expr {max($hold_ask, -[get_property [lindex $path 0] slack])}]
  }
  if {$endpoint eq ""} {
    puts "RX TIMING FAIL: no port $port"
    exit 1
  }
  puts [format "%-16s %8.1f %8.1f  %s" $port $setup_ask $hold_ask $endpoint]
}

# INTERNAL PATHS
puts "\nWORST PATHS FROM REGISTERS $corner"
report_checks -from [all_registers -clock_pins] -path_delay max -group_path_count 6 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -from [all_registers -clock_pins] -to [get_ports rx_accept] -path_delay max -fields {fanout cap slew}
report_checks -from [all_registers -clock_pins] -to [get_ports rx_valid] -path_delay max
exit 0
