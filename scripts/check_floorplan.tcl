# Holds a placed or final block to its floorplan, pin and scan targets: the
# block's settings (setup.tcl), its floorplan targets (floorplan_targets.tcl)
# and its SLVT cap for kit setup (track_usage.tcl)

source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/floorplan_targets.tcl
source $::env(BLOCK_DIR)/track_usage.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $design(out)/$stage.odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Utilization and aspect
# The core is sized to the starting utilization with an estimate of the taps,
# and repair adds a few points, so we allow one point under and six over.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {$utilization >= $floorplan(utilization) - 0.01 && $utilization <= $floorplan(utilization) + 0.06}] \
  [format "%.1f%% of the core, started at %.0f%%" [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $floorplan(aspect)) < 0.01}] \
  [format "core %.3f x %.3f um, %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# SRAM columns
# Column i holds slice i's stack, north to south in the order of the setup.
set columns {}
set ok 1
set detail "[llength $srams] SRAMs in $targets(sram_columns) stacks"
for {set i 0} {$i < $targets(sram_columns)} {incr i} {
  set last_y ""
  foreach pattern $floorplan(stack) gap $targets(stack_gaps) {
    set pattern [format $pattern $i]
    set matches [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
    if {[llength $matches] != 1} {
      set ok 0
      set detail "$pattern matches [llength $matches] SRAMs"
      continue
    }
    set inst [$block findInst [lindex $matches 0]]
    set box [$inst getBBox]
    dict lappend columns $i [$box xMin]
    if {[$inst getOrient] ne [lindex $floorplan(orient) $i]} {
      set ok 0
      set detail "[$inst getName] is [$inst getOrient], not [lindex $floorplan(orient) $i]"
    }
    if {$last_y ne "" && [$box yMax] != $last_y - round($gap * $dbu)} {
      set ok 0
      set detail "[$inst getName] does not sit $gap um under the SRAM above it"
    }
    if {[$box yMin] % round($floorplan(track) * $dbu) != 0} {
      set ok 0
      set detail "[$inst getName] is off the M4 track grid"
    }
    set last_y [$box yMin]
  }
}
verdict sram_columns $ok $detail

set ok 1
set order {}
dict for {i xs} $columns {
  if {[llength [lsort -unique $xs]] != 1} {
    set ok 0
  }
  lappend order [list $i [lindex $xs 0]]
}
set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
set expected {}
for {set i 0} {$i < $targets(sram_columns)} {incr i} {
  lappend expected $i
}
verdict column_order [expr {$ok && $order eq $expected}] "columns west to east: $order"

# Blockages
# Each SRAM pair has one blockage over its outline, the pin-side strips and
# the bands to the core edges, and no cell lies in it.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set ok [expr {[llength $blockages] >= [llength $targets(sram_pairs)]}]
set detail "[llength $blockages] blockages"
foreach pair $targets(sram_pairs) {
  lassign $pair i j
  if {![dict exists $columns $i] || ![dict exists $columns $j]} {
    set ok 0
    set detail "SRAM pair $i and $j has a column missing"
    continue
  }
  set x0 [expr {[tcl::mathfunc::min {*}[dict get $columns $i] {*}[dict get $columns $j]]}]
  set x1 [expr {[tcl::mathfunc::max {*}[dict get $columns $i] {*}[dict get $columns $j]] + [[[lindex $srams 0] getMaster] getWidth]}]
  set keepout [expr {round($floorplan(pin_keepout) * $dbu)}]
  set covered 0
  foreach box $blockages {
    if {[$box xMin] <= $x0 - $keepout && [$box xMax] >= $x1 + $keepout &&
        [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    set ok 0
    set detail "no blockage covers SRAM columns $i and $j with their pin-side strips"
  }
}
verdict blockages $ok $detail

set inside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] &&
        [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      lappend inside [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $inside] == 0}] "[llength $inside] cells in blockages [lrange $inside 0 4]"

# Pins
proc pin_place {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list none 0 none]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} { return [list bottom [$box xCenter] $layer] }
      if {[$box yMax] == [$die yMax]} { return [list top [$box xCenter] $layer] }
      if {[$box xMin] == [$die xMin]} { return [list left [$box yCenter] $layer] }
      if {[$box xMax] == [$die xMax]} { return [list right [$box yCenter] $layer] }
    }
  }
  return [list inside 0 none]
}

# The kit's vertical layers reach the north and south edges, its horizontal
# ones the west and east edges.
set edge_layers {bottom {M3 M5 M7} top {M3 M5 M7} left {M4 M6} right {M4 M6}}
set groups $targets(pin_sides)

# The group of a port: the longest group name that it equals or starts with,
# followed by an underscore or a bit index
proc pin_group {name} {
  set found ""
  set base [regsub {\[[0-9]+\]$} $name {}]
  foreach group [dict keys $::groups] {
    if {($base eq $group || [string match "${group}_*" $name]) && [string length $group] > [string length $found]} {
      set found $group
    }
  }
  return $found
}

# The east end of a group's pins and the west end of another's, or nothing
# when either has no pin on its edge
proc group_gap {west_group east_group} {
  if {![dict exists $::spans $west_group] || ![dict exists $::spans $east_group]} {
    return {}
  }
  return [list [tcl::mathfunc::max {*}[dict get $::spans $west_group]] \
    [tcl::mathfunc::min {*}[dict get $::spans $east_group]]]
}

set misplaced {}
set spans {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set prefix [pin_group $name]
  lassign [pin_place $name] edge position layer
  if {$prefix eq "" || $edge ne [dict get $groups $prefix] ||
      $layer ni [dict get $edge_layers $edge]} {
    lappend misplaced "$name ($edge $layer)"
    continue
  }
  dict lappend spans $prefix $position
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $position]
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

set ok 1
set detail "[join [lmap row $targets(pin_rows) {format "%s to %s" [lindex $row 0] [lindex $row end]}] " and "] west to east"
foreach row $targets(pin_rows) {
  foreach west_group [lrange $row 0 end-1] east_group [lrange $row 1 end] {
    set gap [group_gap $west_group $east_group]
    if {$gap eq ""} {
      set ok 0
      set detail "no pins of $west_group or $east_group on their edge"
      continue
    }
    lassign $gap west east
    if {$west >= $east} {
      set ok 0
      set detail "$west_group reaches past the start of $east_group"
    }
  }
}
dict for {bus bits} $buses {
  set by_bit [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  if {$by_bit ne [lsort -integer $by_bit] && $by_bit ne [lsort -integer -decreasing $by_bit]} {
    set ok 0
    set detail "bits of $bus are out of order"
  }
}
verdict pin_order $ok $detail

lassign $targets(centre_between) west_group east_group
set ok 1
set detail "[join $targets(centre_pins) " and "] between $west_group and $east_group"
set middle [$die xCenter]
set gap [group_gap $west_group $east_group]
lassign $gap west east
foreach name $targets(centre_pins) {
  if {![dict exists $spans $name] || $gap eq ""} {
    set ok 0
    set detail "$name, $west_group or $east_group is not on its edge"
    continue
  }
  set x [dict get $spans $name]
  if {$x <= $west || $x >= $east || abs($x - $middle) > $floorplan(centre_gap) * $dbu} {
    set ok 0
    set detail [format "%s at x = %.3f um, not between %s and %s at the middle" $name [microns $x] $west_group $east_group]
  }
}
verdict centre_pins $ok $detail

# Scan flops
# Every flop is a scan flop once the swap has run. Repair may have sized the
# scan flops since, to any drive strength or flavour.
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
set share [expr {$scan_flops == 0 ? 0.0 : 100.0 * $scan_flops / ($scan_flops + [llength $plain])}]
verdict scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] \
  [format "%d scan flops, %.1f%% of the flops, others %s" $scan_flops $share [lrange $plain 0 4]]

# Scan chains
# The chain list of the stage holds every scan flop once, in 16 chains whose
# lengths differ by one at most.
set chain_file [file join $design(out) [expr {$stage eq "3_place" ? $scan(order_file) : "scan_chains.txt"}]]
set lengths [lrepeat $scan(chains) 0]
set listed {}
set ok [file exists $chain_file]
set detail "no chain list $chain_file"
if {$ok} {
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 3} continue
    lassign $line chain position name
    if {$chain < 0 || $chain >= $scan(chains)} {
      set ok 0
      set detail "chain $chain out of range"
      continue
    }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    dict incr listed $name
  }
  close $handle
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set repeated [llength [lmap {name count} $listed {expr {$count > 1 ? $name : [continue]}}]]
  set detail "$scan(chains) chains of $shortest to $longest, [dict size $listed] flops listed"
  if {$longest - $shortest > 1 || $repeated > 0 || [dict size $listed] != $scan_flops} {
    set ok 0
    append detail ", $repeated listed twice, $scan_flops scan flops"
  }
}
verdict scan_chains $ok $detail

# SLVT share
# Of the cells that carry logic, tap and fill cells aside, at most the block's
# SLVT cap are SLVT.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
verdict slvt_share [expr {$slvt_share <= $slvt_cap_pct}] \
  [format "%d of %d cells SLVT, %.1f%%, cap %s%%" $slvt_cells $logic_cells $slvt_share $slvt_cap_pct]

# Routing layers
# Signals stay on M1 to M7, and M8 and M9 carry the supplies alone.
set ok [expr {$place(min_layer) in {M1 M2 M3} && $place(max_layer) eq "M7" && $place(clock_min_layer) in {M2 M3 M4 M5}}]
set detail "signals $place(min_layer) to $place(max_layer), clock from $place(clock_min_layer)"
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {!$supply && $layer in {M8 M9}} {
        set ok 0
        set detail "signal net [$net getName] has a shape on $layer"
      }
    }
  }
}
foreach supply [list $design(power) $design(ground)] {
  set layers {}
  foreach wire [[$block findNet $supply] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {"M8" ni [dict keys $layers] || "M9" ni [dict keys $layers]} {
    set ok 0
    set detail "$supply has no straps on M8 and M9"
  }
}
verdict routing_layers $ok $detail

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
