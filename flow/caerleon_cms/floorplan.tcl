# caerleon_cms floorplan: die, rows, SRAM columns, blockages and pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area
# Flops count at the size of their scan twin. The tie cells that hold their
# scan inputs until the chains are stitched don't count, since the stitching
# removes them again.
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    lappend srams $inst
  } elseif {[dict exists $scan(map) [$master getName]]} {
    set twin [$db findMaster [dict get $scan(map) [$master getName]]]
    set cell_area [expr {$cell_area + [master_area $twin]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $srams] != 16} {
  error "floorplan: 16 SRAMs expected, [llength $srams] found"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Core
# Taps come later, so we count them here: one every two tap distances along
# each row outside the SRAMs, since alternate rows are staggered, and an end
# cap at each end of the three pieces of each row.
set tap_area [master_area [$db findMaster $taps(cell)]]
set height [expr {sqrt(($cell_area + $sram_area) / $floorplan(utilization) / $floorplan(aspect))}]
set rows [expr {$height / $floorplan(row_height)}]
set row_length [expr {$floorplan(aspect) * $height - 4 * $sram_width}]
set tap_count [expr {$rows * ($row_length / (2.0 * $taps(distance)) + 6)}]
set core_area [expr {($cell_area + $sram_area + $tap_count * $tap_area) / $floorplan(utilization)}]
set height [expr {sqrt($core_area / $floorplan(aspect))}]

set stack_height [expr {4 * $sram_height + 2 * $floorplan(stack_gap) + $floorplan(channel)}]
set height [expr {max($height, $stack_height + 2 * $floorplan(band_min))}]
set height [expr {ceil($height / $floorplan(grid_y)) * $floorplan(grid_y)}]
set width [expr {round($floorplan(aspect) * $height / $floorplan(grid_x)) * $floorplan(grid_x)}]
set margin $floorplan(margin)
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, about %.0f taps, derived core %.3f x %.3f um" \
  $cell_area $sram_area $tap_count $width $height]

# The outline fixed at RTL freeze stands from then on, whatever the netlist
# would now derive.
if {[info exists floorplan(core)]} {
  lassign $floorplan(core) width height
  puts [format "floorplan: fixed core %.3f x %.3f um, %.1f%% starting utilization" $width $height \
    [expr {100.0 * ($cell_area + $sram_area + $tap_count * $tap_area) / ($width * $height)}]]
}

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $kit(platform)/openRoad/make_tracks.tcl

# SRAM columns
# Each pair of columns sits back to back, one logic column in from the middle.
# The write-buffer SRAMs form the upper half of each stack and the read-buffer
# SRAMs the lower half, with a routing channel between the halves at the height
# where the crossbars cross the pairs.
# The SRAMs' obstructions fill M1 to M4 up to their edges, and M4 wants 72 nm
# beside wide metal, so the SRAMs of a stack stand two M4 tracks apart. The
# mirrored column moves two M5 tracks and 4 nm east, so that its pins also span
# an M5 track.
set centre [expr {$margin + $width / 2}]
set logic_width [expr {($width - 4 * $sram_width) / 4}]
set stack_y [snap [expr {$margin + ($height - $stack_height) / 2}] $floorplan(track)]
set stack_top [expr {$stack_y + $stack_height}]
set pair_x [list \
  [snap [expr {$centre - $logic_width - 2 * $sram_width}] $floorplan(track)] \
  [snap [expr {$centre + $logic_width}] $floorplan(track)]]
set shift $floorplan(pair_gap)
set pair_width [expr {2 * $sram_width + $shift}]
set column_x {}
foreach x $pair_x {
  lappend column_x $x [expr {$x + $sram_width + $shift}]
}

set names [lmap inst $srams {$inst getName}]
set gaps [list $floorplan(stack_gap) $floorplan(channel) $floorplan(stack_gap) 0]
for {set i 0} {$i < 4} {incr i} {
  set y $stack_top
  foreach pattern $floorplan(stack) gap $gaps {
    set y [expr {$y - $sram_height}]
    set matches [lsearch -all -inline -glob $names [format $pattern $i]]
    if {[llength $matches] != 1} {
      error "floorplan: [format $pattern $i] matches [llength $matches] SRAMs"
    }
    place_macro -macro_name [lindex $matches 0] -exact \
      -location [list [lindex $column_x $i] $y] \
      -orientation [lindex $floorplan(orient) $i]
    set y [expr {$y - $gap}]
  }
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Blockages
# Cells stay out of the strips on the pin sides, where the SRAM pins break out
# on M4, and out of the bands over and under each pair, which we keep for the
# wires that cross the columns.
set band [expr {max($stack_y - $margin, $margin + $height - $stack_top)}]
foreach x $pair_x {
  create_blockage -region [list \
    [expr {$x - $floorplan(pin_keepout)}] $margin \
    [expr {$x + $pair_width + $floorplan(pin_keepout)}] [expr {$margin + $height}]]
}
set floorplan(row_halo) [list $floorplan(pin_keepout) $band]

# Pins
# Each port's group lies under its slice and each channel's over it, with
# three tracks a pin. Clock and reset take the middle of the south edge, so
# the groups of ports 1 and 2 stop short of it.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set die_width [expr {$width + 2 * $margin}]
set slice_edges [list 0 \
  [expr {[lindex $column_x 0] + $sram_width}] \
  $centre \
  [lindex $column_x 3] \
  $die_width]

for {set i 0} {$i < 4} {incr i} {
  set x0 [lindex $slice_edges $i]
  set x1 [lindex $slice_edges [expr {$i + 1}]]
  if {$i == 1} { set x1 [expr {$x1 - $floorplan(centre_gap)}] }
  if {$i == 2} { set x0 [expr {$x0 + $floorplan(centre_gap)}] }

  set names {}
  foreach port {req_valid req_head req_data req_ready rsp_valid rsp_data rsp_slot rsp_last
                rsp_ready done_valid done_slot stat_valid stat_code} {
    lappend names {*}[port_names rp${i}_$port*]
  }
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1 -group -order

  set names {}
  foreach port {dn_frame dn_row dn_col0 dn_col1 dn_wdata up_valid up_data} {
    lappend names {*}[port_names ch${i}_$port*]
  }
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1 -group -order
}

set_io_pin_constraint -pin_names [concat [port_names scan_in*] scan_en] -region left:* -group -order
set_io_pin_constraint -pin_names [port_names scan_out*] -region right:* -group -order

place_pin -pin_name clk_core -layer $floorplan(pin_ver) \
  -location [list [expr {$centre - 0.24}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $floorplan(pin_ver) \
  -location [list [expr {$centre + 0.24}] 0] -force_to_die_boundary
place_pins -hor_layers $floorplan(pin_hor) -ver_layers $floorplan(pin_ver) \
  -min_distance $floorplan(pin_tracks) -min_distance_in_tracks
