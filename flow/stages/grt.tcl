# Global route and timing repair on its wires

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
load_stage 4_cts $design(corners)
read_constraints

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)
set_wire_rc -clock -layer $clock(wire_layer)

global_route
estimate_parasitics -global_routing

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $::kit_setup_margin grt]
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_pct)
detailed_placement
global_route -end_incremental
check_placement

# Antennas
# The kit's LEF has no antenna rules, so we expect none here.
check_antennas

estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
set overflow [report_layer_usage $design(out)/reports/5_1_grt.congestion.rpt]
if {$overflow > 0} {
  error "grt: $overflow tracks of overflow"
}
