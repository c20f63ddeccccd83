# Static IR drop of a stage database at TT under the workload activity

# The review stage sources this script with its database loaded and ir_stage
# set. On its own the script loads the stage that IR_STAGE names.
if {![info exists ir_stage]} {
  source $::env(BLOCK_DIR)/setup.tcl
  source flow/lib/kit.tcl
  set ir_stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
  set design(corner) $review(corner)
  load_stage $ir_stage
  if {[regexp {^(\d+)_} $ir_stage -> number] && $number >= 4} {
    read_constraints
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
file mkdir $design(out)/reports

# Wires
# A routed stage brings its extracted SPEF. Before routing the wires are
# estimated from the placement.
set spef $design(out)/$ir_stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted ($ir_stage.spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Activity
# The workload's toggle table names each RTL bit by its hierarchical path. A
# flip-flop carries its register bit's name with a suffix such as $_DFF_P_,
# and its QN output holds the complement. Clock gate and SRAM outputs, and
# the input ports, go by their own names. Clock ports keep the SDC's clocks.
if {![info exists ::env(IR_ACTIVITY)] || ![file exists $::env(IR_ACTIVITY)]} {
  error "ir_estimate: no toggle table; IR_ACTIVITY must name one"
}
set table_file $::env(IR_ACTIVITY)

set wanted {}
set clock_ports {}
foreach sdc_clock [all_clocks] {
  foreach source [get_property $sdc_clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $sdc_clock]
  }
}
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [dict exists $clock_ports $name]} continue
  lappend inputs [list $port $name]
  dict set wanted $name 1
}

set outputs {}
set cells [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ $clock(gate_pattern)" *]]
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set kind [expr {$master eq $design(sram) ? "srams" : [string match $clock(gate_pattern) $master] ? "gates" : "flops"}]
  regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} $name {} register
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_name [get_property $pin lib_pin_name]
    lappend outputs [list $pin $kind $name.$pin_name $register $pin_name]
    dict set wanted $name.$pin_name 1
    dict set wanted $register 1
  }
}

set activities {}
set channel [open $table_file]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    regexp {^# clock (\S+) cycles} $line -> table_clock
    continue
  }
  set fields [split $line \t]
  if {[dict exists $wanted [lindex $fields 0]]} {
    dict set activities [lindex $fields 0] [lrange $fields 1 2]
  }
}
close $channel
if {![info exists table_clock] || ![dict exists $clock_ports $table_clock]} {
  error "ir_estimate: the clock of $table_file is no clock of the SDC"
}
set activity_clock [dict get $clock_ports $table_clock]

# Each count is {pins matched}
set counts {inputs {0 0} flops {0 0} gates {0 0} srams {0 0}}
foreach item $inputs {
  lassign $item port name
  set found [dict exists $activities $name]
  if {$found} {
    lassign [dict get $activities $name] activity duty
    set_power_activity -input_ports $port -activity $activity -duty $duty -clock $activity_clock
  }
  lassign [dict get $counts inputs] total matched
  dict set counts inputs [list [incr total] [incr matched $found]]
}
foreach item $outputs {
  lassign $item pin kind path register pin_name
  set found 1
  if {[dict exists $activities $path]} {
    lassign [dict get $activities $path] activity duty
  } elseif {$kind eq "flops" && [dict exists $activities $register]} {
    lassign [dict get $activities $register] activity duty
    if {$pin_name eq "QN"} {
      set duty [expr {1.0 - $duty}]
    }
  } else {
    set found 0
  }
  if {$found} {
    set_power_activity -pins $pin -activity $activity -duty $duty -clock $activity_clock
  }
  lassign [dict get $counts $kind] total matched
  dict set counts $kind [list [incr total] [incr matched $found]]
}

# Renamed registers would fall back to propagated activity, so the estimate
# stops when the table misses more than 1% of the flip-flops.
lassign [dict get $counts flops] total matched
if {$total == 0 || $matched < 0.99 * $total} {
  error "ir_estimate: the toggle table covers $matched of $total flip-flop outputs"
}

# Power
# Each SRAM draws its Liberty power under the workload plus the planned
# review(sram_mw), as sign-off adds it. The grid solver takes a set power in
# place of the computed one, so we set the sum.
report_power
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set liberty [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst $name -power [expr {$liberty + $review(sram_mw) * 1e-3}]
  incr sram_count
}

set power_file $design(out)/reports/ir_$ir_stage.instances.tsv
set table [open $power_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
foreach inst [$block getInsts] {
  set values [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}$values] \t]
  foreach key {internal switching leakage total} value $values {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
close $table
set grid_power [expr {[dict get $totals total] + $sram_count * $review(sram_mw) * 1e-3}]

# For a check of the grid model alone, IR_POWER_TABLE names a table of the
# same columns (sign-off's power/instances.tsv, say) whose powers the grid
# takes in place of ours.
if {[info exists ::env(IR_POWER_TABLE)]} {
  set channel [open $::env(IR_POWER_TABLE)]
  gets $channel
  set grid_power 0.0
  while {[gets $channel line] >= 0} {
    lassign [split [string map {\\ {}} $line] \t] name cell - - - power
    if {$cell eq $design(sram)} {
      set power [expr {$power + $review(sram_mw) * 1e-3}]
    }
    if {$power > 0} {
      set_pdnsim_inst_power -inst $name -power $power
    }
    set grid_power [expr {$grid_power + $power}]
  }
  close $channel
}

# Grid resistance
# Sign-off takes the kit's correlated wire resistance of the signal layers from
# its setRC.tcl, which is higher than the extraction rules' by the vias that it
# folds in (2.25 times on M1). The power layers above them, which setRC.tcl
# leaves out, keep the rules' values from the kit settings. The capacitance
# stays, so the timing and power estimates are unchanged.
foreach layer $::kit_power_layers {
  if {![dict exists $::kit_layer_rc $layer]} {
    error "ir_estimate: the kit settings give $layer no resistance"
  }
}
# The landings feed the top power layer.
set landing_layer [lindex $::kit_power_layers end]
if {$landing_layer eq ""} {
  error "ir_estimate: the kit settings name no power layer"
}
set correlated {}
set channel [open $kit(platform)/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    dict set correlated $layer $resistance
  }
}
close $channel
set sheets {}
foreach {layer values} $::kit_layer_rc {
  set resistance [expr {[dict exists $correlated $layer] ? [dict get $correlated $layer] : [lindex $values 0]}]
  set_layer_rc -layer $layer -resistance $resistance -capacitance [lindex $values 1]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  lappend sheets [format "%s %.3f" $layer [expr {1000.0 * $resistance * $width}]]
}

# Sources
# Each rail is fed at bump landings one pitch apart in both directions, the
# ground landings half a pitch off the supply ones. A landing feeds the
# nearest strap of its rail on the landing layer at five points across its
# footprint, each point a square as wide as the strap, as sign-off models its
# sources.
set_pdnsim_net_voltage -net $design(power) -voltage $review(supply)
set_pdnsim_net_voltage -net $design(ground) -voltage 0
set core [$block getCoreArea]
set pitch [expr {$review(bump_pitch) * $dbu}]
set source_points {}
set drops {}
foreach net [list $design(power) $design(ground)] {
  set volts [expr {$net eq $design(power) ? $review(supply) : 0.0}]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $landing_layer} {
        dict set straps [$box xCenter] [expr {[$box xMax] - [$box xMin]}]
      }
    }
  }
  set centres [lsort -integer [dict keys $straps]]

  set shift [expr {$net eq $design(power) ? 0 : $pitch / 2}]
  set file $design(out)/reports/ir_$ir_stage.$net.sources
  set sources [open $file w]
  set points {}
  for {set x [expr {[$core xMin] + $pitch / 4 + $shift}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    set nearest [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($nearest - $x)} { set nearest $centre }
    }
    set width [expr {double([dict get $straps $nearest]) / $dbu}]
    for {set y [expr {[$core yMin] + $pitch / 4 + $shift}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      for {set step -2} {$step <= 2} {incr step} {
        set point_y [expr {double($y) / $dbu + $step * $review(bump_size) / 4.0}]
        lappend points [format {["%s", %.3f, %.3f]} $landing_layer [expr {double($nearest) / $dbu}] $point_y]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {double($nearest) / $dbu}] $point_y $width $volts]
      }
    }
  }
  close $sources
  dict set source_points $net $points

  set voltages $design(out)/reports/ir_$ir_stage.$net.voltage.csv
  analyze_power_grid -net $net -vsrc $file -voltage_file $voltages
  set worst -1.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst - - x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set location [list $x $y $inst]
    }
  }
  close $csv
  if {$worst < 0} {
    error "ir_estimate: no pin voltages for $net in $voltages"
  }
  dict set drops $net [list [llength $points] $worst {*}$location]
}

# Report
set lines {}
lappend lines [format "Static IR drop of %s at %s, %.2f V, the workload's activity" $ir_stage $review(corner) $review(supply)]
lappend lines "Wires: $wires"
lappend lines [format "Activity: %s" $table_file]
set covered {}
foreach {kind label} {inputs "input ports" flops "flip-flop outputs" gates "clock gate outputs" srams "SRAM outputs"} {
  lassign [dict get $counts $kind] total matched
  lappend covered "$matched of $total $label"
}
lappend lines "  set: [join $covered {, }]; the rest propagated"
lappend lines [format "Power (mW): internal %.2f, switching %.2f, leakage %.2f, cells total %.2f" \
  {*}[lmap key {internal switching leakage total} { expr {1000 * [dict get $totals $key]} }]]
lappend lines [format "  grid total %.2f with %d SRAMs at their Liberty power plus %.1f mW" \
  [expr {1000 * $grid_power}] $sram_count $review(sram_mw)]
if {[info exists ::env(IR_POWER_TABLE)]} {
  lappend lines "  the grid takes the powers of $::env(IR_POWER_TABLE) in place of these"
}
lappend lines "Sheet resistance (ohm/sq): [join $sheets {, }]"
lappend lines [format "%-6s %8s %9s %7s %9s %9s  %s" net points drop_mV drop% x_um y_um instance]
dict for {net values} $drops {
  lassign $values count worst x y inst
  lappend lines [format "%-6s %8d %9.2f %6.2f%% %9.2f %9.2f  %s" $net $count [expr {1000 * $worst}] \
    [expr {100 * $worst / $review(supply)}] $x $y $inst]
}
set report [open $design(out)/reports/ir_$ir_stage.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
