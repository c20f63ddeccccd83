# Port registers of the block, shared by the clock report and the views' port
# clock, and the clock that the loaded constraints create on a port

proc is_register {cell} {
  return [expr {[get_full_name $cell] ne "" && [string match $::scan(flop_pattern) [get_property $cell ref_name]]}]
}

# Registers that an input other than the clock port reaches, or that drive an
# output, as a dict keyed by name
proc port_registers {clock_port} {
  set registers {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] eq $clock_port} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      if {[is_register $cell]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  foreach port [get_ports * -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      if {[is_register $cell]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return $registers
}

# The one clock whose source is the given port
proc clock_of_port {port} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend names [get_property $clock name]
      }
    }
  }
  if {[llength $names] != 1} {
    error "clock_of_port: [llength $names] clocks on port $port, not one"
  }
  return [lindex $names 0]
}
