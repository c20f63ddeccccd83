# Picture of a placed or routed design

source flow/caerleon_cms/setup.tcl
source flow/lib/kit.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_kit_lefs
read_def $design(out)/$stage.def

# The display settings need the viewer, which we open without a window
proc take_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true

  # Units by colour
  # Only registers keep their unit's name in the flat netlist, so the colours
  # mark registers and the SRAMs alone.
  foreach {group pattern} {0 u_req_port* 0 u_rsp_port* 1 u_sched* 2 u_req_xbar* 2 u_ret_xbar* 3 u_checker* 4 u_rdbuf* 4 u_wrbuf*} {
    select -type Inst -name $pattern -highlight $group
  }
  save_image -width 1000 $path
}
gui::show [list take_picture $design(out)/$stage.png] false
