# caerleon_cms targets for scripts/check_floorplan.tcl, from the Caerleon-CMS
# plan (Floorplan). They are stated here on their own, not taken from the
# floorplan hook, so that the check holds the hook to the plan.

# SRAM columns, west to east; each holds one stack of floorplan(stack), north
# to south, with these gaps above each SRAM
set targets(sram_columns) 4
set targets(stack_gaps) [list 0 $floorplan(stack_gap) $floorplan(channel) $floorplan(stack_gap)]

# Columns that stand side by side as a pair under one blockage
set targets(sram_pairs) {{0 1} {2 3}}

# Pin groups and their edges. A port belongs to the group whose name it equals,
# bit index aside, or starts with, followed by an underscore.
set targets(pin_sides) {
  rp0 bottom rp1 bottom rp2 bottom rp3 bottom
  ch0 top ch1 top ch2 top ch3 top
  scan_in left scan_en left scan_out right
  clk_core bottom rst_n bottom
}

# Groups that follow one another west to east on their edge, each clear of the
# next
set targets(pin_rows) {{rp0 rp1 rp2 rp3} {ch0 ch1 ch2 ch3}}

# Pins at the middle of their edge, between the two groups named
set targets(centre_pins) {clk_core rst_n}
set targets(centre_between) {rp1 rp2}
