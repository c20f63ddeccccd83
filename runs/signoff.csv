name,figure,value
caerleon_cms,bench_channel_read_gbps,28.8
caerleon_cms,bench_cycles,6987
caerleon_cms,bench_r2_even_gbps,28.55
caerleon_cms,bench_r8_streams_gbps,96.26
caerleon_cms,bench_r9_even_gbps,27.71
caerleon_cms,bench_r9_odd_gbps,22.91
caerleon_cms,bench_read_gbps,115.21
caerleon_cms,cell_area_um2,21749.2
caerleon_cms,core_area_um2,77206.3
caerleon_cms,die_area_um2,79675.4
caerleon_cms,excepted_endpoints,0
caerleon_cms,exceptions,2
caerleon_cms,hold_slack_ns,0.007807
caerleon_cms,period_ns,1.111
caerleon_cms,power_mw,137.403
caerleon_cms,setup_slack_ns,0.0938
caerleon_cms,synth_cells,102712
caerleon_cms,timed_endpoints,128340
caerleon_cms,wire_length_um,2.01255e+06
