# Clock arrivals of a stage in one mode, at SS and FF: port registers against
# their mean, the largest insertion delay, and each SRAM's advance

source scripts/clock_stage.tcl

# Port registers
set registers [port_registers $design(clock)]
if {[dict size $registers] == 0} {
  error "clock_report: no port registers found"
}

# SRAMs and the registers that drive them
set srams [sram_drivers]

file mkdir $design(out)/reports
set out [open $design(out)/reports/clock_${stage}_$mode.rpt w]
puts $out "Clock arrivals of $stage in mode $mode, ps, midway between early and late"
puts $out ""
puts $out [format "%-8s %10s %10s %10s %10s %10s %10s" corner registers mean early_by late_by window insertion]
foreach corner $design(corners) {
  set times {}
  dict for {name unused} $registers {
    lappend times [clock_arrival [get_pins $name/CLK] $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [expr {$mean - [tcl::mathfunc::min {*}$times]}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]

  # Insertion is the latest late arrival at any register or SRAM, derates included
  with_output_to_variable text {
    report_clock_latency -scenes $corner
  }
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> low high]} {
    error "clock_report: no latency for $corner"
  }
  set window [expr {max($early, $late)}]
  puts $out [format "%-8s %10d %10.1f %10.1f %10.1f %10.1f %10.1f" $corner [llength $times] $mean $early $late $window $high]
  dict set windows $corner $window
  dict set insertions $corner $high
}
puts $out ""
puts $out [format "Port registers aimed within %d ps of their mean: %s" $clock(port_window) \
  [expr {max([dict get $windows SS], [dict get $windows FF]) <= $clock(port_window) ? "met" : "missed"}]]
puts $out [format "Insertion aimed under %d ps at SS: %s" $clock(insertion_aim) \
  [expr {[dict get $insertions SS] < $clock(insertion_aim) ? "met" : "missed"}]]

# SRAM advance
# The least advance over the SRAM's driving registers is what its hold sees.
puts $out ""
puts $out [format "%-28s %8s %12s %12s %12s %12s" sram drivers least_SS mean_SS least_FF mean_FF]
set least_ff ""
dict for {name drivers} $srams {
  set row [list $name [llength $drivers]]
  foreach corner $design(corners) {
    set own [clock_arrival [get_pins $name/$clock(sram_pin)] $corner]
    set leads [lmap driver $drivers {expr {[clock_arrival [get_pins $driver/CLK] $corner] - $own}}]
    set least [tcl::mathfunc::min {*}$leads]
    lappend row $least [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    if {$corner eq "FF" && ($least_ff eq "" || $least < $least_ff)} {
      set least_ff $least
    }
  }
  puts $out [format "%-28s %8d %12.1f %12.1f %12.1f %12.1f" {*}$row]
}
puts $out ""
puts $out [format "SRAM advance at FF at least %d ps: %s (least %.1f ps)" $clock(sram_advance) \
  [expr {$least_ff >= $clock(sram_advance) ? "met" : "missed"}] $least_ff]
close $out
