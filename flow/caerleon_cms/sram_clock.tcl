# SRAM clocks
# Each SRAM gets a buffer at its clock pin, fed from the latest ungated net of
# the built tree at which the pin still leads the registers driving the
# SRAM's inputs by the advance at FF. Arrivals are taken midway between early
# and late, as for the port budgets. We aim a little past the advance, since
# routing took a few ps of it back.

proc rise_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Ungated clock nets from a register's clock pin up to the trunk
proc ungated_nets {clock_pin} {
  set block [ord::get_db_block]
  set net [[$block findITerm [get_full_name $clock_pin]] getNet]
  set nets {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lappend nets [list $net $driver]
    set inst [$driver getInst]
    if {[string match $::clock(gate_pattern) [[$inst getMaster] getName]]} {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $nets
}

estimate_parasitics -placement
set hung {}
set index 0
foreach inst $srams {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set drivers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne "" && [string match $scan(flop_pattern) [get_property $cell ref_name]]} {
      lappend drivers [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {[llength $drivers] == 0} {
    error "sram_clock: no register drives $name"
  }

  set earliest ""
  set candidates {}
  foreach pin $drivers {
    set arrival [rise_arrival $pin FF]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    foreach pair [ungated_nets $pin] {
      lassign $pair net driver
      dict set candidates [$net getName] [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }

  # Candidates from the latest on
  set ranked {}
  dict for {net pin} $candidates {
    lappend ranked [list $net [rise_arrival $pin FF]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set clock_pin [$inst findITerm $clock(sram_pin)]
  set box [$clock_pin getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock(sram_cell)] clock_sram$index]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram${index}_net]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  incr index

  # The pin's own arrival counts the buffer and the wire to it
  set input [$buffer findITerm A]
  set aim [expr {$clock(sram_advance) + $clock(sram_margin)}]
  set ahead ""
  foreach candidate $ranked {
    lassign $candidate source arrival
    if {$earliest - $arrival < $aim} continue
    $input connect [$block findNet $source]
    estimate_parasitics -placement
    set ahead [expr {$earliest - [rise_arrival [get_pins $name/$clock(sram_pin)] FF]}]
    if {$ahead >= $aim} break
    $input disconnect
    set ahead ""
  }
  if {$ahead eq ""} {
    set source [lindex $ranked end 0]
    $input connect [$block findNet $source]
    estimate_parasitics -placement
    set ahead [expr {$earliest - [rise_arrival [get_pins $name/$clock(sram_pin)] FF]}]
  }
  lappend hung [format "%s from %s, %.1f ps ahead of %d registers at FF" $name $source $ahead [llength $drivers]]
}
detailed_placement
foreach line $hung {
  puts "sram_clock: $line"
}
