# Wire R and C per layer of the routed block against the values the flow estimates with

source $::env(BLOCK_DIR)/setup.tcl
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

# Extraction as the routed stages and sign-off run it
write_def $out_dir/rc_routed.def
extract_def $out_dir/rc_routed.def $out_dir/rc_routed.spef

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

# Each routing layer's C alone
# The rules of every other layer are scaled down by a million rather than
# cleared, since the extraction stops at a layer whose tables are all zero.
set layers [lrange $::kit_signal_layers [lsearch -exact $::kit_signal_layers $::kit_min_routing_layer] \
  [lsearch -exact $::kit_signal_layers $::kit_max_routing_layer]]
set source [open $kit(platform)/rcx_patterns.rules r]
set rules [split [read $source] \n]
close $source
set layer_spefs {}
foreach layer $layers {
  set level [expr {[lsearch -exact $::kit_signal_layers $layer] + 1}]
  set path $out_dir/rc_rules_$layer.rules
  set out [open $path w]
  set keep 0
  set table 0
  foreach line $rules {
    if {[regexp {^Metal (\d+) } $line -> metal]} {
      set keep [expr {$metal == $level}]
    } elseif {[string match "DIST count*" $line]} {
      set table 1
    } elseif {[string match "END DIST*" $line]} {
      set table 0
    } elseif {$table && !$keep && [llength $line] == 4} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr {$coupling * 1e-6}] [expr {$fringe * 1e-6}] $resistance]
    }
    puts $out $line
  }
  close $out
  extract_def $out_dir/rc_routed.def $out_dir/rc_$layer.spef $path
  lappend layer_spefs $layer=$out_dir/rc_$layer.spef
}

# Macro boxes and the layers their obstructions close, for the track usage
set out [open $out_dir/rc_macros.txt w]
puts $out "# xmin ymin xmax ymax in DEF units, then the obstructed layers"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set closed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend closed [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $closed]"
}
close $out

# Track usage that the kit priced C at
set out [open $out_dir/rc_kit_usage.txt w]
puts $out "# layer, occupancy, neighbour, metal and segments from the kit settings"
if {[info exists ::kit_track_usage]} {
  foreach {layer figures} $::kit_track_usage {
    puts $out "$layer $figures"
  }
}
close $out

# Comparison on the routing layers
set status [catch {
  exec python3 scripts/rc_correlation.py --lef $kit(platform)/lef/asap7_tech_1x_201209.lef \
    --def $out_dir/rc_routed.def --spef $out_dir/rc_routed.spef --layer-spef {*}$layer_spefs \
    --flow $out_dir/rc_flow_values.txt --usage $out_dir/rc_kit_usage.txt --macros $out_dir/rc_macros.txt \
    --layers $layers --report $out_dir/rc_correlation.rpt >@ stdout 2>@ stderr
} message]
if {$status} {
  error "rc_correlation: $message"
}
