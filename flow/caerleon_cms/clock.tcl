# Clock trunk of caerleon_cms, from the pin to the taps

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net may not share its buffer's name in the Verilog netlist
proc clock_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

# Sinks
# Every register and clock gate on the port's net moves to a tap. The SRAMs
# come off the net here and join the tree once it is built.
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
set srams {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
}
foreach inst $srams {
  [$inst findITerm $clock(sram_pin)] disconnect
}

# Tap columns
# The four taps sit in the centre region, one for each quarter of the die. The
# slices are mirrored in pairs, so the trees under the taps come out alike.
set pairs [macro_pairs]
set keepout [expr {round($floorplan(pin_keepout) * $dbu)}]
set west_end [expr {[lindex [dict get $pairs 0] 2] + $keepout}]
set east_edge [expr {[lindex [dict get $pairs 1] 0] - $keepout}]
set columns [lmap share $clock(tap_columns) {expr {round($west_end + $share * ($east_edge - $west_end))}}]

# Trunk
set centre [$core xCenter]
set root [place_clock_buffer clock_root $clock(trunk_cell) $centre [expr {[$core yMin] + 2 * $dbu}]]
[$root findITerm A] connect $port_net
set root_net [clock_net clock_root]
[$root findITerm Y] connect $root_net

set middle [place_clock_buffer clock_middle $clock(trunk_cell) $centre [$core yCenter]]
[$middle findITerm A] connect $root_net
set middle_net [clock_net clock_middle]
[$middle findITerm Y] connect $middle_net

set trunk [list $root $middle]
set trunk_nets [list $root_net $middle_net]
set tap_points {}
set row 0
foreach share $clock(tap_rows) {
  set y [expr {round([$core yMin] + $share * [$core dy])}]
  set spine [place_clock_buffer clock_spine$row $clock(trunk_cell) $centre $y]
  [$spine findITerm A] connect $middle_net
  set spine_net [clock_net clock_spine$row]
  [$spine findITerm Y] connect $spine_net
  lappend trunk $spine
  lappend trunk_nets $spine_net

  set column 0
  foreach x $columns {
    set name clock_tap${row}_$column
    set tap [place_clock_buffer $name $clock(tap_cell) $x $y]
    [$tap findITerm A] connect $spine_net
    set net [clock_net $name]
    [$tap findITerm Y] connect $net
    lappend trunk $tap
    lappend tap_points [list $net $x $y]
    incr column
  }
  incr row
}

# Sinks to the nearest tap
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 0
  foreach tap $tap_points {
    lassign $tap net x y
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
}

set tap_nets [lmap tap $tap_points {[lindex $tap 0] getName}]
puts "clock: [llength $sinks] sinks on [llength $tap_points] taps, [llength $srams] SRAMs held back"
