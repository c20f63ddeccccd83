# Detailed route

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
load_stage 5_1_grt $design(corners)
read_constraints

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)

file mkdir $design(out)/reports
detailed_route -output_drc $design(out)/reports/5_2_route.drc \
  -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer)
save_stage 5_2_route

# Timing on extracted wires
# Extraction drops the router's patches, so it runs after the save.
read_extracted 5_2_route
report_stage 5_2_route drt
puts "route: [count_violations $design(out)/reports/5_2_route.drc] router violations"
