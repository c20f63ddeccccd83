# Holds the placed caerleon_cms to its floorplan, pin and scan targets

source $::env(BLOCK_DIR)/setup.tcl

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
set detail "16 SRAMs in four stacks"
for {set i 0} {$i < 4} {incr i} {
  set last_y ""
  foreach pattern $floorplan(stack) gap [list 0 $floorplan(stack_gap) $floorplan(channel) $floorplan(stack_gap)] {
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
verdict column_order [expr {$ok && $order eq {0 1 2 3}}] "columns west to east: $order"

# Blockages
# Each SRAM pair has one blockage over its outline, the pin-side strips and
# the bands to the core edges, and no cell lies in it.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set ok [expr {[llength $blockages] >= 2}]
set detail "[llength $blockages] blockages"
foreach i {0 2} {
  set x0 [expr {[tcl::mathfunc::min {*}[dict get $columns $i] {*}[dict get $columns [expr {$i + 1}]]]}]
  set x1 [expr {[tcl::mathfunc::max {*}[dict get $columns $i] {*}[dict get $columns [expr {$i + 1}]]] + [[[lindex $srams 0] getMaster] getWidth]}]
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
    set detail "no blockage covers SRAM pair [expr {$i / 2}] with its pin-side strips"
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

set edge_layers {bottom {M3 M5 M7} top {M3 M5 M7} left {M4 M6} right {M4 M6}}
set groups {}
foreach prefix {rp0 rp1 rp2 rp3 ch0 ch1 ch2 ch3} {
  dict set groups $prefix [expr {[string match rp* $prefix] ? "bottom" : "top"}]
}
dict set groups scan_in left
dict set groups scan_en left
dict set groups scan_out right
dict set groups clk_core bottom
dict set groups rst_n bottom

set misplaced {}
set spans {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([a-z]+[0-9]?)} $name -> prefix
  if {[string match scan_* $name]} {
    regexp {^(scan_[a-z]+)} $name -> prefix
  }
  if {![dict exists $groups $prefix]} {
    set prefix $name
  }
  lassign [pin_place $name] edge position layer
  if {![dict exists $groups $prefix] || $edge ne [dict get $groups $prefix] ||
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
set detail "ports p0 to p3 and channels c0 to c3 west to east"
foreach kind {rp ch} {
  for {set i 0} {$i < 3} {incr i} {
    set west [tcl::mathfunc::max {*}[dict get $spans $kind$i]]
    set east [tcl::mathfunc::min {*}[dict get $spans $kind[expr {$i + 1}]]]
    if {$west >= $east} {
      set ok 0
      set detail "$kind$i reaches past the start of $kind[expr {$i + 1}]"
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

set ok 1
set detail "clk_core and rst_n between p1 and p2"
set rp1_east [tcl::mathfunc::max {*}[dict get $spans rp1]]
set rp2_west [tcl::mathfunc::min {*}[dict get $spans rp2]]
set middle [$die xCenter]
foreach name {clk_core rst_n} {
  if {![dict exists $spans $name]} {
    set ok 0
    set detail "$name is not on the south edge"
    continue
  }
  set x [dict get $spans $name]
  if {$x <= $rp1_east || $x >= $rp2_west || abs($x - $middle) > $floorplan(centre_gap) * $dbu} {
    set ok 0
    set detail [format "%s at x = %.3f um, not between p1 and p2 at the middle" $name [microns $x]]
  }
}
verdict clock_reset_pins $ok $detail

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
# Of the cells that carry logic, tap and fill cells aside, at most a quarter
# are SLVT.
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
verdict slvt_share [expr {$slvt_share <= 25.0}] \
  [format "%d of %d cells SLVT, %.1f%%" $slvt_cells $logic_cells $slvt_share]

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
