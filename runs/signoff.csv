name,figure,value
aal5_sar,bench_cycles,18923
aal5_sar,bench_line_rx_cells_per_s,1.41667e+06
aal5_sar,bench_line_tx_cells_per_s,1.4e+06
aal5_sar,bench_rx_cycles_per_cell,48
aal5_sar,bench_tx_cycles_per_cell,48
aal5_sar,bench_workload_from_ns,92071
aal5_sar,bench_workload_to_ns,132071
aal5_sar,cell_area_um2,708446
aal5_sar,core_area_um2,6.59452e+06
aal5_sar,die_area_um2,6.70583e+06
aal5_sar,excepted_endpoints,1026
aal5_sar,exceptions,18
aal5_sar,hold_slack_ns,0.073041
aal5_sar,max_delays_ns,12.86
aal5_sar,period_ns,12.86
aal5_sar,power_mw,103.56
aal5_sar,setup_slack_ns,0.381173
aal5_sar,synth_cells,30603
aal5_sar,timed_endpoints,77108
aal5_sar,wire_length_um,5.35322e+06
aal5_sar_eco,bench_cycles,18295
aal5_sar_eco,bench_line_rx_cells_per_s,1.41667e+06
aal5_sar_eco,bench_line_tx_cells_per_s,1.4e+06
aal5_sar_eco,bench_rx_cycles_per_cell,48
aal5_sar_eco,bench_tx_cycles_per_cell,48
aal5_sar_eco,bench_workload_from_ns,90791
aal5_sar_eco,bench_workload_to_ns,130791
aal5_sar_eco,cell_area_um2,691685
aal5_sar_eco,core_area_um2,6.59452e+06
aal5_sar_eco,die_area_um2,6.70583e+06
aal5_sar_eco,excepted_endpoints,1018
aal5_sar_eco,exceptions,18
aal5_sar_eco,hold_slack_ns,0.091086
aal5_sar_eco,max_delays_ns,12.86
aal5_sar_eco,period_ns,12.86
aal5_sar_eco,power_mw,102.44
aal5_sar_eco,setup_slack_ns,0.299313
aal5_sar_eco,synth_cells,30875
aal5_sar_eco,timed_endpoints,76799
aal5_sar_eco,wire_length_um,5.05043e+06
