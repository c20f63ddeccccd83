# SRAM clocks
# Each SRAM gets a buffer at its clock pin, fed from the SRAM tap of its
# column. The advance is what the pin leads the earliest register that drives
# the SRAM's inputs by at FF, with arrivals taken midway between early and
# late, as for the port budgets.

# Registers that drive each SRAM
set sram_drivers {}
foreach inst $srams {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne "" && [string match $scan(flop_pattern) [get_property $cell ref_name]]} {
      lappend pins [get_pins [get_full_name $cell]/$scan(clock_pin)]
    }
  }
  if {[llength $pins] == 0} {
    error "sram_clock: no register drives $name"
  }
  dict set sram_drivers $name $pins
}

# Buffers
set sram_buffers {}
set index 0
foreach inst $srams {
  set clock_pin [$inst findITerm $clock(sram_pin)]
  set box [$clock_pin getBBox]
  set buffer [place_clock_buffer clock_sram$index $clock(sram_cell) [$box xCenter] [$box yCenter]]
  [$buffer findITerm A] connect [dict get $sram_taps [$inst getName]]
  set net [clock_net clock_sram$index]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lappend sram_buffers $buffer
  incr index
}
detailed_placement
foreach buffer $sram_buffers {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [lmap buffer $sram_buffers {$buffer getName}]

proc sram_advances {} {
  global sram_drivers clock
  estimate_parasitics -placement
  set advances {}
  dict for {name pins} $sram_drivers {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin FF}]]
    dict set advances $name [expr {$earliest - [clock_arrival [get_pins $name/$clock(sram_pin)] FF]}]
  }
  return $advances
}

dict for {name advance} [sram_advances] {
  puts [format "sram_clock: %s %.1f ps ahead of %d registers at FF" $name $advance \
    [llength [dict get $sram_drivers $name]]]
}
