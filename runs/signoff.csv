name,figure,value
aal5_sar,bench_cycles,18295
aal5_sar,bench_line_rx_cells_per_s,1.41667e+06
aal5_sar,bench_line_tx_cells_per_s,1.4e+06
aal5_sar,bench_rx_cycles_per_cell,48
aal5_sar,bench_tx_cycles_per_cell,48
aal5_sar,bench_workload_from_ns,90791
aal5_sar,bench_workload_to_ns,130791
