name,figure,value
qos_part,bench_read_gbps,128
qos_part,bench_window_end_ns,2399
qos_part,bench_window_start_ns,399
qos_part,cell_area_um2,8613.02
qos_part,core_area_um2,30185.3
qos_part,die_area_um2,31719.5
qos_part,excepted_endpoints,0
qos_part,exceptions,4
qos_part,hold_slack_ns,0.008787
qos_part,period_ns,1
qos_part,power_mw,62.9336
qos_part,setup_slack_ns,-0.002694
qos_part,synth_cells,57599
qos_part,timed_endpoints,36188
qos_part,wire_length_um,460632
