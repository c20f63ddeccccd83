# Clock trunk of caerleon_cms, its register and SRAM taps, and the tap balance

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

proc clock_stage {name master x y input} {
  set inst [place_clock_buffer $name $master $x $y]
  [$inst findITerm A] connect $input
  set net [clock_net $name]
  [$inst findITerm Y] connect $net
  return [list $inst $net]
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
# The SRAM pairs cut the rows into three logic columns, west, centre and east,
# and each gets taps of its own, so that no tree below a tap crosses a pair.
# The centre column is twice as wide and takes two columns of taps.
set pairs [macro_pairs]
set keepout [expr {round($floorplan(pin_keepout) * $dbu)}]
lassign [dict get $pairs 0] west_x0 unused west_x1
lassign [dict get $pairs 1] east_x0 unused east_x1
set logic_columns [list \
  [list [$core xMin] [expr {$west_x0 - $keepout}]] \
  [list [expr {$west_x1 + $keepout}] [expr {$east_x0 - $keepout}]] \
  [list [expr {$east_x1 + $keepout}] [$core xMax]]]
set columns {}
foreach edges $logic_columns shares $clock(tap_columns) {
  lassign $edges x0 x1
  foreach share $shares {
    lappend columns [expr {round($x0 + $share * ($x1 - $x0))}]
  }
}

# Trunk
# From the pin up the middle of the core to its centre, which lies in the
# routing channel between the write and read buffers. The taps stand at the
# same height, so that the wires to the outer columns can cross the SRAM pairs
# in the channel.
set centre [$core xCenter]
set middle_y [$core yCenter]
lassign [clock_stage clock_root $clock(trunk_cell) $centre [expr {[$core yMin] + 2 * $dbu}] $port_net] \
  root root_net
set trunk [list $root]
set trunk_nets [list $root_net]

# Two buffers side by side at the centre drive the west and east taps, each
# half of the load that one buffer for all eight taps had.
set middle_nets {}
foreach side {west east} offset {-1 1} {
  lassign [clock_stage clock_middle_$side $clock(trunk_cell) [expr {$centre + $offset * $dbu}] $middle_y \
    $root_net] middle net
  lappend trunk $middle
  lappend trunk_nets $net
  dict set middle_nets $side $net
}
proc middle_net {x} {
  return [dict get $::middle_nets [expr {$x < $::centre ? "west" : "east"}]]
}

set register_taps {}
set tap_points {}
set column 0
foreach x $columns {
  lassign [clock_stage clock_tap$column $clock(tap_cell) $x $middle_y [middle_net $x]] tap net
  lappend register_taps $tap
  lappend tap_points [list $net $x $middle_y]
  incr column
}

# SRAM taps
# Each SRAM column gets a tap of its own, fed from the centre like the
# register taps and placed halfway up the column's pin edge. The SRAM buffers
# then load no net of the register trees, and the registers that drive an
# SRAM are clocked a whole tree later than the SRAM.
set pin_columns {}
foreach inst $srams {
  dict lappend pin_columns [[[$inst findITerm $clock(sram_pin)] getBBox] xCenter] $inst
}
set sram_taps {}
set column 0
foreach x [lsort -integer [dict keys $pin_columns]] {
  lassign [clock_stage clock_sram_tap$column $clock(tap_cell) $x $middle_y [middle_net $x]] tap net
  lappend trunk_nets $net
  foreach inst [dict get $pin_columns $x] {
    dict set sram_taps [$inst getName] $net
  }
  lappend trunk $tap
  incr column
}
set trunk [concat $trunk $register_taps]

# Sinks to the nearest tap, which always lies in their own logic column
set loads {}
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
  dict incr loads [$best getName]
}

set tap_nets [lmap tap $tap_points {[lindex $tap 0] getName}]
puts "clock: [llength $sinks] sinks on [llength $tap_points] taps, [llength $srams] SRAMs held back"
dict for {net count} $loads {
  puts "clock: $net $count sinks"
}

# Tap balance
# Each tap's tree comes out as deep as its deepest gated branch, and the outer
# taps hang at the end of longer wires, so the trees end at different times.
# Once they are built, each tap whose port registers are clocked early on
# average at SS gets delay buffers in front, until it is within half a buffer
# of the latest tap, and then the size of tap buffer that comes closest. The
# port registers are the ones that the port budgets count from.
proc port_registers {} {
  set registers {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] eq "clk_core"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      if {[string match $::scan(flop_pattern) [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  foreach port [get_ports * -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      if {[string match $::scan(flop_pattern) [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return $registers
}

# Registers under a clock net, down to the leaves. The database escapes the
# brackets in their names, and the timer's names have none.
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[string match $::scan(flop_pattern) [[$inst getMaster] getName]]} {
        lappend registers [$inst getName]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $registers
}

proc mean_arrival {registers corner} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [clock_arrival [get_pins $name/$::scan(clock_pin)] $corner]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# A buffer in front of a tap, or out again
proc add_delay {tap index} {
  global clock
  set input [$tap findITerm A]
  lassign [$tap getLocation] x y
  lassign [clock_stage [$tap getName]_delay$index $clock(delay_cell) $x $y [$input getNet]] buffer net
  $input disconnect
  $input connect $net
  return $buffer
}

proc remove_delay {tap buffer} {
  set input [$tap findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The size of tap buffer that brings its registers closest to the aim
proc size_tap {tap names aim} {
  set db [ord::get_db]
  set best ""
  foreach cell $::clock_buffers {
    $tap swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set mean [mean_arrival $names SS]
    if {$best eq "" || abs($aim - $mean) < abs($aim - [lindex $best 1])} {
      set best [list $cell $mean]
    }
  }
  $tap swapMaster [$db findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return [lindex $best 1]
}

proc balance_taps {taps} {
  global clock
  estimate_parasitics -placement
  set ports [port_registers]
  set registers {}
  set means {}
  foreach tap $taps {
    set names [lmap name [tree_registers [[$tap findITerm Y] getNet]] {
      expr {[dict exists $ports [string map {\\ {}} $name]] ? $name : [continue]}
    }]
    if {[llength $names] == 0} {
      error "clock: no port register under [$tap getName]"
    }
    dict set registers $tap $names
    dict set means $tap [mean_arrival $names SS]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]

  set stage 0.0
  set added {}
  foreach tap $taps {
    set names [dict get $registers $tap]
    set mean [dict get $means $tap]
    set master [$tap getMaster]
    set delays {}
    $tap setDoNotTouch 0
    while {$latest - $mean >= max($stage / 2, $clock(tap_step))} {
      lappend delays [add_delay $tap [llength $delays]]
      estimate_parasitics -placement
      set later [mean_arrival $names SS]
      set stage [expr {$later - $mean}]
      set mean $later
    }
    if {abs($latest - $mean) >= $clock(tap_step)} {
      set mean [size_tap $tap $names $latest]
    }

    # A last buffer that overshoots can do worse than a slower tap without it
    if {$mean - $latest >= $clock(tap_step) && [llength $delays] > 0} {
      set sized [$tap getMaster]
      remove_delay $tap [lindex $delays end]
      $tap swapMaster $master
      set fewer [size_tap $tap $names $latest]
      if {abs($latest - $fewer) < abs($latest - $mean)} {
        set mean $fewer
        set delays [lrange $delays 0 end-1]
      } else {
        lset delays end [add_delay $tap [expr {[llength $delays] - 1}]]
        $tap swapMaster $sized
        estimate_parasitics -placement
      }
    }
    $tap setDoNotTouch 1
    set added [concat $added $delays]
    puts [format "clock: %s %s, delay buffers %d, %.1f ps from the latest tap at SS" [$tap getName] \
      [[$tap getMaster] getName] [llength $delays] [expr {$mean - $latest}]]
  }
  return $added
}
