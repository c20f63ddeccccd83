# Wire R and C per layer of the routed block against the values the flow estimates with

source flow/caerleon_cms/setup.tcl
source flow/lib/kit.tcl

set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$design(out)/6_final.odb"}]
set out_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "build/correlation"}]
file mkdir $out_dir
if {![file exists $routed_db]} {
  error "rc_correlation: no database $routed_db"
}

# Loaded as the routed stages load it
# The libraries set the session's units, and the extraction takes the via
# resistance of the kit settings in those units. Without them every via
# counts a thousand times too little.
read_corner_libs $design(corners)
read_db $routed_db
read_sdc $design(sdc)
apply_kit_settings

# Extraction as the routed stages run it
# Connection faults are kept: the router reports them, and the wires of the
# other nets still give their R and C.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/rc_routed.spef
write_def $out_dir/rc_routed.def

# Flow values
# RC_FAULT (a layer and a factor, such as "M5 1.1") scales that layer's R
# and C here, to see the check fail.
set fault [expr {[info exists ::env(RC_FAULT)] ? $::env(RC_FAULT) : ""}]
set out [open $out_dir/rc_flow_values.txt w]
puts $out "# layer, R in kohm/um, C in fF/um, from kit_layer_rc"
foreach {layer values} $::kit_layer_rc {
  lassign $values resistance capacitance
  if {[lindex $fault 0] eq $layer} {
    set resistance [expr {$resistance * [lindex $fault 1]}]
    set capacitance [expr {$capacitance * [lindex $fault 1]}]
    puts "rc_correlation: fault, $layer R and C scaled by [lindex $fault 1]"
  }
  puts $out "$layer $resistance $capacitance"
}
close $out

# Fit and comparison on the routing layers
set layers [lrange $::kit_signal_layers [lsearch -exact $::kit_signal_layers $::kit_min_routing_layer] \
  [lsearch -exact $::kit_signal_layers $::kit_max_routing_layer]]
set status [catch {
  exec python3 scripts/rc_correlation.py --lef $kit(platform)/lef/asap7_tech_1x_201209.lef \
    --def $out_dir/rc_routed.def --spef $out_dir/rc_routed.spef --flow $out_dir/rc_flow_values.txt \
    --layers $layers --report $out_dir/rc_correlation.rpt >@ stdout 2>@ stderr
} message]
if {$status} {
  error "rc_correlation: $message"
}
