# Port checks, clock-to-output times and clock latency of the block, timed
# flat or through its timing model, for scripts/check_views.py

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set out_file $::env(VIEWS_TABLE)
set netlist $views_dir/$design(top).v
set clock_port $design(clock)
source scripts/port_registers.tcl

# Ports, a few of each interface, from the block's settings
source $::env(BLOCK_DIR)/views_ports.tcl
set inputs $views_ports(inputs)
set outputs $views_ports(outputs)

read_corner_libs [list $corner]
if {$side eq "flat"} {
  read_verilog $netlist
  link_design $design(top)
  read_spef $views_dir/$design(top).spef
} elseif {$side eq "model"} {
  # A wrapper with the block's ports around one instance of the model
  set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "$views_dir/$design(top)_[string tolower $corner].lib"}]
  read_liberty $model
  set in [open $netlist]
  set declarations {}
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] > 0 && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $in
  set wrapper [file rootname $out_file].v
  set out [open $wrapper w]
  puts $out "module $design(top)_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $design(top) block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design $design(top)_wrapper
} else {
  error "views_timing: VIEWS_SIDE is flat or model, not '$side'"
}

# Both sides time from the ports: no port delay, no uncertainty. On the
# model side the SDC's current_design names the model, not the wrapper,
# which only warns.
read_sdc $views_dir/$design(top)_model.sdc
set clock_name [clock_of_port $clock_port]
set_clock_uncertainty 0 [get_clocks $clock_name]
set_input_delay 0 -clock $clock_name [all_inputs -no_clocks]
set_output_delay 0 -clock $clock_name [all_outputs]
set period [get_property [get_clocks $clock_name] period]

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set rows {}

# Setup and hold at the inputs, as the model's constraints give them
foreach port $inputs {
  foreach edge {rise fall} {
    set setup [worst_slack -${edge}_from [get_ports $port] -path_delay max]
    set hold [worst_slack -${edge}_from [get_ports $port] -path_delay min]
    lappend rows [list $port $edge setup [expr {$setup eq "" ? "none" : $period - $setup}]]
    lappend rows [list $port $edge hold [expr {$hold eq "" ? "none" : -$hold}]]
  }
}

# Clock to output, late and early
foreach port $outputs {
  foreach edge {rise fall} {
    set late [worst_slack -${edge}_to [get_ports $port] -path_delay max]
    set early [worst_slack -${edge}_to [get_ports $port] -path_delay min]
    lappend rows [list $port $edge late [expr {$late eq "" ? "none" : $period - $late}]]
    lappend rows [list $port $edge early [expr {$early eq "" ? "none" : $early}]]
  }
}

# Clock latency of the registers and SRAMs, without derates, as the
# model's clock tree arcs have it
if {$side eq "flat"} {
  unset_timing_derate
  with_output_to_variable text [list report_clock_latency -clock $clock_name -digits 3]
  set rise [string first "rise -> rise" $text]
  if {$rise < 0 || ![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} [string range $text $rise end] -> early late]} {
    error "views_timing: no rising latency in the clock latency report:\n$text"
  }
  lappend rows [list $clock_port rise latency_min $early]
  lappend rows [list $clock_port rise latency_max $late]
}

set out [open $out_file w]
puts $out "# $side $corner [expr {$side eq "flat" ? $netlist : $model}], period $period"
puts $out [join $rows \n]
close $out
puts "views_timing: $side $corner, [llength $rows] values written to $out_file"
