# A mode's hand-off SDC on the final netlist and its parasitics, read as the
# top will read it, and the worst slack it gives, for scripts/check_views.py

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set out_file $::env(VIEWS_TABLE)
set sdc $views_dir/$design(top)_$mode.sdc

read_kit_lefs
read_corner_libs [list $corner]
read_verilog $views_dir/$design(top).v
link_design $design(top)
read_spef $views_dir/$design(top).spef
read_sdc $sdc

set out [open $out_file w]
puts $out "# sdc $corner $sdc"
puts $out [list $mode $corner setup_wns [sta::worst_slack -max]]
puts $out [list $mode $corner hold_wns [sta::worst_slack -min]]
close $out
puts "views_sdc: $mode $corner slack written to $out_file"
