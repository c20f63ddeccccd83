# caerleon_cms layout settings, by stage

# Design
set design(top) caerleon_cms
set design(netlist) [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/caerleon_cms.v"}]
set design(sdc) [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
set design(kit) [expr {[info exists ::env(KIT_TCL)] ? $::env(KIT_TCL) : "build/kit/kit.tcl"}]
set design(out) [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set design(threads) [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
set design(corner) SS
set design(vts) {LVT SLVT}
set design(sram) fakeram7_64x256
# Clock and reset ports, which the flow's scripts and the tools' jobs name
set design(clock) clk_core
set design(reset) rst_n
set design(power) VDD
set design(ground) VSS

# Floorplan
set floorplan(utilization) 0.56
set floorplan(aspect) 1.5
# Core outline, fixed at RTL freeze from the frozen netlist at 56% and 3:2
set floorplan(core) {340.416 226.800}
set floorplan(site) asap7sc7p5t
set floorplan(row_height) 0.270
# Core edges on a 2.16 um grid in y and 0.432 um in x: whole rows, whole M4
# and M5 tracks and whole sites
set floorplan(margin) 2.160
set floorplan(grid_x) 0.432
set floorplan(grid_y) 2.160
set floorplan(track) 0.048
set floorplan(pin_keepout) 3.0
set floorplan(band_min) 2.16
set floorplan(stack_gap) 0.096
set floorplan(channel) 15.12
set floorplan(pair_gap) 0.100
set floorplan(centre_gap) 1.0
# SRAM stacks, north to south, and the orientation of each slice's column
set floorplan(stack) {*wrbuf%d*sram0* *wrbuf%d*sram1* *rdbuf%d*sram0* *rdbuf%d*sram1*}
set floorplan(orient) {R0 MY R0 MY}
set floorplan(pin_hor) M4
set floorplan(pin_ver) M5
set floorplan(pin_tracks) 3

# Taps
set taps(cell) TAPCELL_ASAP7_75t_L
set taps(distance) 25

# Scan swap
set scan(map) {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan(enable) scan_en
set scan(tie_low) {TIELOx1_ASAP7_75t_L L}

# Scan chains
set scan(chains) 16
set scan(flop_pattern) SDFH*
set scan(in_pin) SI
set scan(out_pin) QN
set scan(out_buffer) BUF*
set scan(column) 5.0
set scan(clock_pin) CLK
set scan(by_leaf) 0
set scan(order_file) scan_chains_place.txt

# Placement
set place(density) 0.62
set place(min_layer) M2
set place(max_layer) M7
set place(clock_min_layer) M4

# Review of the placed design
set review(corner) TT
set review(supply) 0.70
set review(bump_pitch) 50
set review(bump_size) 16
set review(sram_mw) 3.0
# Routing demand of M6 over the SRAM pairs, apart from the rest of M6
set review(sram_layer) M6

# Clock tree
# Times in ps. Setup closes at SS, hold at SS and FF. The SRAM advance is
# what the SRAM's clock leads its driving registers by at FF.
set design(corners) {SS FF}
set clock(wire_layer) M5
# The tree is built of SLVT buffers, trunk, taps and SRAM buffers included,
# for the insertion aim (doc/plan.rst, Clock tree).
set clock(flavour) SLVT
set clock(trunk_cell) BUFx16f_ASAP7_75t_SL
set clock(tap_cell) BUFx12f_ASAP7_75t_SL
# Tap balance: the delay buffer, and the least shortfall worth mending
set clock(delay_cell) BUFx4_ASAP7_75t_SL
set clock(tap_step) 5
# Tap columns as shares of the west, centre and east logic columns
set clock(tap_columns) {{0.5} {0.25 0.75} {0.5}}
set clock(trunk_width) 2
set clock(max_skew) 20
set clock(max_slew) 60
set clock(sram_advance) 60
set clock(port_window) 30
set clock(insertion_aim) 300
set clock(sram_pin) clk
set clock(sram_cell) BUFx12f_ASAP7_75t_SL
set clock(gate_pattern) ICG*

# Timing repair
# Short register-to-register paths of the data buses take many hold buffers,
# so we let hold repair add up to 40% of the cells. The ECO stage repairs hold
# again on the extracted wires, with a guard on top. The margin is the 6 ps
# of hold that the block keeps for a top that times it flat. The extracted
# wires are sign-off's extraction (extract_def in the flow library): the
# router's own extraction read +7.1 ps of hold at FF on close-r2, where
# sign-off read +1.4 ps, since it timed the clock trunk to tap 0 8 ps faster.
# A 15 ps margin in the ECO stage took 14,400 buffers, and a 20 ps margin
# from the clock tree on took 26,000.
set repair(hold_margin) 6
set repair(hold_buffer_pct) 40

# Final database
# Decap cells first, then plain fill for the gaps that are left, in the
# flavour of the cells beside each gap.
set final(fillers) {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend final(fillers) ${cell}_ASAP7_75t_$vt
  }
}
set final(physical_cells) {TAPCELL_ASAP7_75t_L DECAP* FILLER*}

# Hand-off views
# The grid makes pins of the M9 straps only. The views add the M8 straps, so
# that the top can land on either layer.
set views(supply_layers) {M8 M9}

# Pictures
# Highlight group of each unit's instances. Only registers keep their unit's
# name in the flat netlist, so the colours mark registers and the SRAMs alone.
set picture(units) {
  0 u_req_port* 0 u_rsp_port* 1 u_sched* 2 u_req_xbar* 2 u_ret_xbar* 3 u_checker* 4 u_rdbuf* 4 u_wrbuf*
}
