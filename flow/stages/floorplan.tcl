# Floorplan stage: floorplan, taps and power grid

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/macros.tcl
load_netlist

source $::env(BLOCK_DIR)/floorplan.tcl

# Taps
# The row halos cut the rows out of the blockages beside and over the macros,
# so no tap lands under a blockage.
tapcell -distance $taps(distance) -tapcell_master $taps(cell) -endcap_master $taps(cell) \
  -halo_width_x [lindex $floorplan(row_halo) 0] -halo_width_y [lindex $floorplan(row_halo) 1]

# Power grid
source $::env(BLOCK_DIR)/pdn.tcl
pdngen

save_stage 1_floorplan
