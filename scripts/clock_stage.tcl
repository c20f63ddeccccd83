# A stage's database in one mode with its wires, for the clock report and the
# clock branch report: CLOCK_STAGE (default 6_final) and CLOCK_MODE (default
# func) name them.

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source scripts/port_registers.tcl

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

# Each SRAM with the registers that drive its inputs, as a dict of names
proc sram_drivers {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $srams
}
