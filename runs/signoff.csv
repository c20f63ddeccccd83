name,figure,value
caerleon_cms,bench_channel_read_gbps,28.8
caerleon_cms,bench_cycles,7001
caerleon_cms,bench_r2_even_gbps,28.29
caerleon_cms,bench_r8_streams_gbps,93.72
caerleon_cms,bench_r9_even_gbps,27.71
caerleon_cms,bench_r9_odd_gbps,23.04
caerleon_cms,bench_read_gbps,115.21
caerleon_cms,cell_area_um2,21734.2
caerleon_cms,core_area_um2,77206.3
caerleon_cms,die_area_um2,79675.4
caerleon_cms,excepted_endpoints,0
caerleon_cms,exceptions,2
caerleon_cms,hold_slack_ns,0.009441
caerleon_cms,period_ns,1.111
caerleon_cms,power_mw,139.512
caerleon_cms,setup_slack_ns,0.096151
caerleon_cms,synth_cells,102661
caerleon_cms,timed_endpoints,128532
caerleon_cms,wire_length_um,1.9925e+06
