# ECO on the routed database: repair on extracted wires, then reroute what changed

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
load_stage 5_2_route $design(corners)
read_constraints

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)
read_extracted 5_2_route

# Cells before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
# The cells that stand keep their places. Only new and resized cells move.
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

# Wires of the nets whose pins changed or moved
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
puts "eco: $changed cells added, moved or resized, [dict size $touched] nets rerouted"

if {$changed > 0} {
  detailed_route -output_drc $design(out)/reports/5_3_eco.drc \
    -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer)
} else {
  file copy -force $design(out)/reports/5_2_route.drc $design(out)/reports/5_3_eco.drc
}
save_stage 5_3_eco

read_extracted 5_3_eco
report_stage 5_3_eco drt
puts "eco: [count_violations $design(out)/reports/5_3_eco.drc] router violations"
