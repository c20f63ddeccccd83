# Placement

source flow/caerleon_cms/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
load_stage 2_scan

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)

global_placement -timing_driven -routability_driven -density $place(density)

# Scan chains
source flow/caerleon_cms/scan_chains.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
