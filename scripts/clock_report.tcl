# Clock arrivals of a stage in one mode, at SS and FF: port registers against
# their mean, the largest insertion delay, and each SRAM's advance

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set design(sdc) constraints/$mode.sdc

read_corner_libs $design(corners)
read_db $design(out)/$stage.odb
apply_kit_settings
set_wire_rc -clock -layer $clock(wire_layer)
read_constraints

# Parasitics
# Routed stages bring their extracted wires, earlier ones are estimated from
# the placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef $design(out)/$stage.spef
} else {
  # The estimator prices a non-default rule only if it was made in the same
  # session, and took the trunk read from the database at single width. On
  # the tree of run final-r1 that read 462 ps of insertion at SS, against
  # 420 ps once the layout was extracted, so the rule is made again here.
  set factor *$clock(trunk_width)
  create_ndr -name clock_trunk_estimate -width [list M4:M7 $factor] -spacing [list M4:M7 $factor]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      assign_ndr -ndr clock_trunk_estimate -net [$net getName]
    }
  }
  estimate_parasitics -placement
}

# Rising arrival at a clock pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_report: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Port registers
source scripts/port_registers.tcl
set registers [port_registers clk_core]
if {[dict size $registers] == 0} {
  error "clock_report: no port registers found"
}

# SRAMs and the registers that drive them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set drivers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[is_register $cell]} {
        lappend drivers [get_full_name $cell]
      }
    }
    dict set srams $name $drivers
  }
}

file mkdir $design(out)/reports
set out [open $design(out)/reports/clock_${stage}_$mode.rpt w]
puts $out "Clock arrivals of $stage in mode $mode, ps, midway between early and late"
puts $out ""
puts $out [format "%-8s %10s %10s %10s %10s %10s %10s" corner registers mean early_by late_by window insertion]
foreach corner $design(corners) {
  set times {}
  dict for {name unused} $registers {
    lappend times [arrival [get_pins $name/CLK] $corner]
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
    set own [arrival [get_pins $name/$clock(sram_pin)] $corner]
    set leads [lmap driver $drivers {expr {[arrival [get_pins $driver/CLK] $corner] - $own}}]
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
