# Review of the placed design: routing demand by layer and static IR drop

source flow/caerleon_cms/setup.tcl
source flow/lib/kit.tcl
source flow/lib/macros.tcl
set design(corner) $review(corner)
load_stage 3_place

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
file mkdir $design(out)/reports
set out [open $design(out)/reports/review.rpt w]

# Global route
set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)
global_route -allow_congestion

# Usage by layer
# We add up capacity, usage and overflow over every gcell, and count M6 over
# the SRAM pairs apart from the rest of M6.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set pairs [macro_pairs]
set columns {}
for {set i 0} {$i < [llength $xs]} {incr i} {
  set x [expr {[lindex $xs $i] + [lindex $xs 1] / 2}]
  set inside 0
  dict for {side box} $pairs {
    if {$x >= [lindex $box 0] && $x < [lindex $box 2]} { set inside 1 }
  }
  lappend columns $inside
}
set stack_y0 [lindex [dict get $pairs 0] 1]
set stack_y1 [lindex [dict get $pairs 0] 3]

puts $out "Global route by gcell; usage counts wires and the tracks that blockages and the grid take"
puts $out [format "%-12s %10s %10s %8s %9s %7s" layer capacity usage usage% overflow gcells]
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findLayer M$level]
  set totals {all {0 0 0 0} over_srams {0 0 0 0}}
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y [expr {[lindex $ys $j] + [lindex $ys 1] / 2}]
    set in_stack [expr {$y >= $stack_y0 && $y < $stack_y1}]
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set over [expr {max(0, $usage - $capacity)}]
      set group [expr {$level == 6 && $in_stack && [lindex $columns $i] ? "over_srams" : "all"}]
      lassign [dict get $totals $group] c u o n
      dict set totals $group [list [expr {$c + $capacity}] [expr {$u + $usage}] \
        [expr {$o + $over}] [expr {$n + ($over > 0)}]]
    }
  }
  foreach group {all over_srams} {
    lassign [dict get $totals $group] c u o n
    if {$c == 0} continue
    set name [expr {$group eq "all" ? "M$level" : "M$level/srams"}]
    if {$level == 6 && $group eq "all"} { set name "M6/rest" }
    puts $out [format "%-12s %10.0f %10.0f %7.1f%% %9.0f %7d" $name $c $u [expr {100.0 * $u / $c}] $o $n]
  }
}

# Static IR drop
# The platform gives M8 and M9 no resistance. The kit settings give them the
# extraction rules' values, without which the drop can't be computed. Each
# rail is fed at bump footprints on its own M9 straps, one every bump pitch in
# both directions, and each SRAM draws its planned power. Cell power comes from
# the corner's Liberty with the default activity.
foreach layer {M8 M9} {
  if {![dict exists $::kit_layer_rc $layer]} {
    error "review: the kit settings give $layer no resistance"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$review(sram_mw) * 1e-3}]
  }
}
set_pdnsim_net_voltage -net $design(power) -voltage $review(supply)
set_pdnsim_net_voltage -net $design(ground) -voltage 0

set core [$block getCoreArea]
set pitch [expr {$review(bump_pitch) * $dbu}]
puts $out ""
puts $out [format "Static drop at %s, %.2f V, %d um bumps every %d um, %.1f mW an SRAM" \
  $review(corner) $review(supply) $review(bump_size) $review(bump_pitch) $review(sram_mw)]
puts $out [format "%-12s %10s %10s %8s" net sources drop_mV drop%]
set source_points {}
foreach net [list $design(power) $design(ground)] {
  set volts [expr {$net eq $design(power) ? $review(supply) : 0.0}]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [$box xCenter]
      }
    }
  }
  set straps [lsort -integer -unique $straps]

  # Ground bumps sit half a pitch off the supply bumps
  set shift [expr {$net eq $design(power) ? 0 : $pitch / 2}]
  set file $design(out)/reports/$net.sources
  set sources [open $file w]
  set points {}
  set count 0
  for {set x [expr {[$core xMin] + $pitch / 4 + $shift}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap }
    }
    for {set y [expr {[$core yMin] + $pitch / 4 + $shift}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      puts $sources [format "%.3f, %.3f, %d, %.3f" [expr {double($nearest) / $dbu}] [expr {double($y) / $dbu}] \
        $review(bump_size) $volts]
      for {set step -2} {$step <= 2} {incr step} {
        set point_y [expr {double($y) / $dbu + $step * $review(bump_size) / 4.0}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($nearest) / $dbu}] $point_y]
      }
      incr count
    }
  }
  close $sources
  dict set source_points $net $points

  set voltages $design(out)/reports/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $file -voltage_file $voltages
  set worst 0.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $csv
  puts $out [format "%-12s %10d %10.2f %7.2f%%" $net $count [expr {1000 * $worst}] [expr {100 * $worst / $review(supply)}]]
}

close $out
puts [read [open $design(out)/reports/review.rpt]]

# Sign-off sources
# The same bumps for the sign-off drop check, each as five points on its strap
# across the bump's footprint.
set toml [open $design(out)/reports/power_sources.toml w]
puts $toml "# Generated by flow/stages/review.tcl from the placed grid: bump footprints on the M9 straps"
puts $toml "\[power\]"
dict for {net points} $source_points {
  puts $toml "sources.$net = \["
  puts $toml "  [join $points ",\n  "]"
  puts $toml "\]"
}
close $toml
