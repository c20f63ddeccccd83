# Picture of a placed or routed design

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_kit_lefs
read_def $design(out)/$stage.def

# The display settings need the viewer, which we open without a window
proc take_picture {path} {
  global picture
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
  foreach {group pattern} $picture(units) {
    select -type Inst -name $pattern -highlight $group
  }
  save_image -width 1000 $path
}
gui::show [list take_picture $design(out)/$stage.png] false
