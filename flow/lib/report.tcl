# Stage reports

proc report_stage {name} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set counts {cells 0 taps 0 ties 0 scan_flops 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- [$master getName] {
      TAPCELL* { dict incr counts taps }
      TIE* { dict incr counts ties }
      SDFH* { dict incr counts scan_flops; dict incr counts cells }
      default { dict incr counts cells }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # Liberty times are in ps, the kit's margins too
  set slack [sta::worst_slack -max]
  set margin [dict get $::kit_setup_margin [lindex [split $name _] end]]

  file mkdir $design(out)/reports
  set out [open $design(out)/reports/$name.rpt w]
  puts $out [format "%-22s %s" stage $name]
  puts $out [format "%-22s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  dict for {kind count} $counts {
    puts $out [format "%-22s %d" $kind $count]
  }
  puts $out [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $out [format "%-22s %.1f" macro_area_um2 $macro_area]
  puts $out [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "%-22s %.3f" setup_worst_slack_ns [expr {$slack / 1000.0}]]
  puts $out [format "%-22s %.3f" setup_tns_ns [expr {[sta::total_negative_slack -max] / 1000.0}]]
  puts $out [format "%-22s %.3f" stage_margin_ns [expr {$margin / 1000.0}]]
  close $out

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $design(out)/reports/$name.timing.rpt
}
