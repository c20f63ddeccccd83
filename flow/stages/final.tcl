# Final database: fill, checks, DEF and netlist

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
load_stage 5_3_eco $design(corners)
read_constraints

# Fill
filler_placement $final(fillers)
global_connect
check_placement

# Antennas
set antennas [check_antennas]
if {$antennas > 0} {
  error "final: $antennas nets break antenna rules"
}

save_stage 6_final
write_def $design(out)/final.def
write_verilog -remove_cells $final(physical_cells) $design(out)/final.v

read_extracted 6_final
report_stage 6_final drt
puts "final: [count_violations $design(out)/reports/5_3_eco.drc] router violations, $antennas antenna violations"
