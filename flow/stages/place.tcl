# Placement

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
load_stage 2_scan

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)

global_placement -timing_driven -routability_driven -density $place(density)

# Scan chains
source $::env(BLOCK_DIR)/scan_chains.tcl

# Port buffers
# Each port meets one buffer, so that its load and drive don't follow the
# logic behind it.
buffer_ports -inputs -outputs

# Scan enable tree
# The functional constraints hold the scan enable by case analysis, and repair
# leaves a constant net alone. We lift the case for the repair that builds the
# enable's buffer tree, since shift mode switches it.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan(enable)]
repair_design
set_case_analysis 0 [get_ports $scan(enable)]
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
save_stage 3_place
write_verilog -remove_cells $final(physical_cells) $design(out)/3_place.v
report_stage 3_place
