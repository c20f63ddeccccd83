name,figure,value
caerleon_cms,cell_area_um2,21686.6
caerleon_cms,core_area_um2,77206.3
caerleon_cms,die_area_um2,79675.4
caerleon_cms,hold_slack_ns,0.006112
caerleon_cms,period_ns,1.111
caerleon_cms,setup_slack_ns,0.094213
caerleon_cms,synth_cells,102399
caerleon_cms,wire_length_um,2.03203e+06
