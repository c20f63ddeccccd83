# Stage reports

proc report_stage {name {margin_key ""}} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set counts {cells 0 taps 0 ties 0 scan_flops 0 fillers 0 slvt 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict incr counts fillers
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- [$master getName] {
      TAPCELL* { dict incr counts taps }
      TIE* { dict incr counts ties }
      SDFH* { dict incr counts scan_flops; dict incr counts cells }
      default { dict incr counts cells }
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # Liberty times are in ps, the kit's margins too
  set slack [sta::worst_slack -max]
  if {$margin_key eq ""} {
    set margin_key [lindex [split $name _] end]
  }
  set margin [dict get $::kit_setup_margin $margin_key]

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

  # Hold and SLVT behind the tree
  # Cells here count taps and ties too, as the SLVT cap does.
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts $out [format "%-22s %.3f" setup_worst_slack_${corner}_ns [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]]
      puts $out [format "%-22s %.3f" hold_worst_slack_${corner}_ns [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]]
      puts $out [format "%-22s %.3f" hold_tns_${corner}_ns [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]]
    }
    set all [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts ties]}]
    set slvt [expr {100.0 * [dict get $counts slvt] / $all}]
    puts $out [format "%-22s %.1f" slvt_pct $slvt]
    puts $out [format "%-22s %.1f" slvt_cap_pct $::kit_slvt_cap_pct]
  }
  close $out
  if {[info exists slvt] && $slvt > $::kit_slvt_cap_pct} {
    error "report: SLVT cells are $slvt% of the cells, over the cap of $::kit_slvt_cap_pct%"
  }

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $design(out)/reports/$name.timing.rpt
}

# Global route usage and overflow by layer, over every gcell
proc report_layer_usage {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %8s %9s %7s" layer capacity usage usage% overflow gcells]
  set total 0
  foreach name $::kit_signal_layers {
    set layer [$tech findLayer $name]
    set capacity 0
    set usage 0
    set overflow 0
    set cells 0
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set c [$grid getCapacity $layer $i $j]
        set u [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $c}]
        set usage [expr {$usage + $u}]
        if {$u > $c} {
          set overflow [expr {$overflow + $u - $c}]
          incr cells
        }
      }
    }
    set share [expr {$capacity == 0 ? 0.0 : 100.0 * $usage / $capacity}]
    puts $out [format "%-8s %10.0f %10.0f %7.1f%% %9.0f %7d" $name $capacity $usage $share $overflow $cells]
    set total [expr {$total + $overflow}]
  }
  puts $out [format "%-8s %41.0f" total $total]
  close $out
  return $total
}

# Violations in a router's report
proc count_violations {file} {
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Rising arrival at a clock pin in a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
