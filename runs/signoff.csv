name,figure,value
caerleon_cms,bench_channel_read_gbps,28.8
caerleon_cms,bench_cycles,7513
caerleon_cms,bench_r2_even_gbps,28.55
caerleon_cms,bench_r8_streams_gbps,87.73
caerleon_cms,bench_r9_even_gbps,27.71
caerleon_cms,bench_r9_odd_gbps,22.91
caerleon_cms,bench_read_gbps,115.21
caerleon_cms,cell_area_um2,21795.3
caerleon_cms,core_area_um2,77206.3
caerleon_cms,die_area_um2,79675.4
caerleon_cms,excepted_endpoints,0
caerleon_cms,exceptions,2
caerleon_cms,hold_slack_ns,0.009417
caerleon_cms,period_ns,1.111
caerleon_cms,power_mw,136.993
caerleon_cms,setup_slack_ns,0.10655
caerleon_cms,synth_cells,104412
caerleon_cms,timed_endpoints,129156
caerleon_cms,wire_length_um,1.99339e+06
