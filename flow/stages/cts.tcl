# Clock tree and timing repair behind it

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/macros.tcl
source flow/lib/report.tcl
load_stage 3_place $design(corners)

set_routing_layers -signal $place(min_layer)-$place(max_layer) \
  -clock $place(clock_min_layer)-$place(max_layer)
set_wire_rc -clock -layer $clock(wire_layer)

# Cells of the tree: the kit's clock buffers of the flavour that the block
# names in clock(flavour), LVT unless it names SLVT
set ::clock_buffers [expr {[info exists clock(flavour)] && $clock(flavour) eq "SLVT" ? \
  $::kit_slvt_clock_buffers : $::kit_clock_buffers}]

# Trunk
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}
# The trunk nets stay open for the tap delays and SRAM buffers to come.
set_dont_touch [lmap inst $trunk {$inst getName}]

# Trunk wires widened and spaced by clock(trunk_width), for less resistance
set factor *$clock(trunk_width)
set trunk_layers $place(clock_min_layer):$place(max_layer)
create_ndr -name clock_trunk -width [list $trunk_layers $factor] -spacing [list $trunk_layers $factor]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tree below the taps
# Nets behind clock gates get a tree only when they are listed. We build them
# first, so that the trees under the taps see their delay and clock the gates
# that much earlier.
set gated {}
foreach inst [$block getInsts] {
  if {[string match $clock(gate_pattern) [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
clock_tree_synthesis -clk_nets $gated -max_skew $clock(max_skew) -max_slew $clock(max_slew) \
  -buf_list $::clock_buffers
clock_tree_synthesis -clk_nets $tap_nets -max_skew $clock(max_skew) -max_slew $clock(max_slew) \
  -buf_list $::clock_buffers

# Tap balance
set delays [balance_taps $register_taps]
detailed_placement
foreach inst $delays {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $delays {$inst getName}]

# Scan chains again, leaf by leaf
set scan(by_leaf) 1
set scan(order_file) scan_chains.txt
source $::env(BLOCK_DIR)/scan_chains.tcl

# SRAM clocks
read_constraints
source $::env(BLOCK_DIR)/sram_clock.tcl

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [dict get $::kit_setup_margin cts]
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_pct)
detailed_placement
check_placement

# SRAM advance behind the repair
set advances [sram_advances]
puts [format "sram_clock: least advance after repair %.1f ps at FF" \
  [tcl::mathfunc::min {*}[dict values $advances]]]

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
