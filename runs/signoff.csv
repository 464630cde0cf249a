name,figure,value
qos_part,bench_read_gbps,128
qos_part,bench_window_end_ns,2399
qos_part,bench_window_start_ns,399
qos_part,cell_area_um2,8836.22
qos_part,core_area_um2,30185.3
qos_part,die_area_um2,31719.5
qos_part,excepted_endpoints,0
qos_part,exceptions,4
qos_part,hold_slack_ns,0.006417
qos_part,period_ns,1
qos_part,power_mw,63.3701
qos_part,setup_slack_ns,0.001086
qos_part,synth_cells,58623
qos_part,timed_endpoints,36388
qos_part,wire_length_um,482212
surat_qos,bench_read_gbps,128
surat_qos,bench_window_end_ns,2399
surat_qos,bench_window_start_ns,399
surat_qos,cell_area_um2,8729.92
surat_qos,core_area_um2,209514
surat_qos,die_area_um2,211900
surat_qos,excepted_endpoints,4
surat_qos,exceptions,8
surat_qos,hold_slack_ns,0.001624
surat_qos,max_delays_ns,1.909
surat_qos,period_ns,1
surat_qos,power_mw,320.285
surat_qos,setup_slack_ns,0.018276
surat_qos,synth_cells,39626
surat_qos,timed_endpoints,47877
surat_qos,wire_length_um,1.04657e+06
