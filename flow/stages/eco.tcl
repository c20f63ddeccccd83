# ECO on the routed database: repair on extracted wires, then reroute what changed

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
load_stage 5_2_route $design(corners)
read_constraints

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)
read_extracted 5_2_route
set block [ord::get_db_block]

# One round: the block's repairs, legal places for new and resized cells, and
# new wires for the nets whose pins changed or moved. The cells that stand
# keep their places.
proc eco_round {round} {
  global design place block repair scan eco
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  source $::env(BLOCK_DIR)/eco.tcl
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: round $round, $changed cells added, moved or resized, [dict size $touched] nets rerouted"

  if {$changed > 0} {
    detailed_route -output_drc $design(out)/reports/5_3_eco.drc \
      -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer)
  } elseif {$round == 1} {
    file copy -force $design(out)/reports/5_2_route.drc $design(out)/reports/5_3_eco.drc
  }
  return $changed
}

# Rounds until the new wires keep the margins
# New wires differ from the estimate that the repair saw, so a round can end
# a few ps short of the hold margin. The next round starts from its
# extraction, and only a few cells change in it.
proc eco_short {} {
  global design repair
  foreach corner $design(corners) {
    if {[sta::worst_slack -min -scene $corner] < $repair(hold_margin)} {
      return 1
    }
  }
  return [expr {[sta::worst_slack -max] < 0}]
}

set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed [eco_round $round]
  save_stage 5_3_eco
  read_extracted 5_3_eco
  foreach corner $design(corners) {
    puts [format "eco: round %d, worst hold %.1f ps at %s, worst setup %.1f ps" $round \
      [sta::worst_slack -min -scene $corner] $corner [sta::worst_slack -max]]
  }
  if {$changed == 0 || ![eco_short]} break
}

report_stage 5_3_eco drt
puts "eco: [count_violations $design(out)/reports/5_3_eco.drc] router violations"
