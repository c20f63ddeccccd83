# Clock arrival at the port registers, counted from the block's clock pin, on the
# hand-off views at one corner

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set clock_port $design(clock)

read_corner_libs [list $corner]
read_verilog $views_dir/$design(top).v
link_design $design(top)
read_spef $views_dir/$design(top).spef

# The models' constraints have no driver on the clock pin. Without derates
# the arrivals are those that the models' clock tree arcs give, and scan_en
# is held low as in mode func, so its fanout is not taken for port registers.
read_sdc $views_dir/$design(top)_model.sdc
unset_timing_derate
set_case_analysis 0 [get_ports $scan(enable)]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port_clock: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Port registers
source scripts/port_registers.tcl
set clock_name [clock_of_port $clock_port]
set registers [port_registers $clock_port]
if {[dict size $registers] == 0} {
  error "port_clock: no port registers found"
}

set times {}
dict for {name unused} $registers {
  lappend times [arrival [get_pins $name/CLK]]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set least [tcl::mathfunc::min {*}$times]
set most [tcl::mathfunc::max {*}$times]

# Latest arrival at any register or SRAM
with_output_to_variable text [list report_clock_latency -clock $clock_name -digits 3]
set rise [string first "rise -> rise" $text]
if {$rise < 0 || ![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} [string range $text $rise end] -> early late]} {
  error "port_clock: no rising latency in the clock latency report:\n$text"
}

puts "port_clock: views $views_dir, from the $clock_port pin, no driver, no derates, ps"
puts [format "%-8s %10s %10s %10s %10s %10s %10s" corner registers mean least most window latest]
puts [format "%-8s %10d %10.1f %10.1f %10.1f %10.1f %10.1f" $corner [llength $times] $mean $least $most \
  [expr {max($mean - $least, $most - $mean)}] $late]
