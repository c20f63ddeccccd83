# Hand-off views of the final database, one step of VIEWS_STEP a session

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set views(dir) [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$design(out)/views"}]
set views(step) [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
set views(stage) 6_final
set views(spef) $views(dir)/$design(top).spef
set views(model_sdc) $views(dir)/$design(top)_model.sdc
# Detail of the abstract near the die edge, in um
set views(edge_detail) 2.0
file mkdir $views(dir)

# The written file with our own first line, and notes, in place of the
# writer's stamp and comments. The line names the stage and not the folder,
# so that a view built elsewhere still equals the committed one.
proc stamp_view {path line {notes {}}} {
  set in [open $path]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  while {[string match "*generated-by:*" [lindex $lines 0]] || [string match "# libraries:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set out [open $path w]
  puts $out $line
  set first 1
  foreach text $lines {
    if {[regexp {^\s*/\*.*\*/\s*$} $text]} continue
    puts $out $text
    if {$first} {
      foreach note $notes {
        puts $out $note
      }
      set first 0
    }
  }
  close $out
}

proc read_final_db {} {
  global design views
  set path $design(out)/$views(stage).odb
  if {![file exists $path]} {
    error "views: no database $path"
  }
  read_db $path
}

# Rectangles of a minus the rectangle b, all as {x0 y0 x1 y1}
proc subtract_rect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
  return $pieces
}

switch -glob -- $views(step) {
  physical {
    # The libraries set the units in which extraction takes the via
    # resistance of the kit settings.
    read_kit_libs
    read_final_db
    apply_kit_settings
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]

    # Netlists
    # Every cell stays in the supply netlist, since the decap cells hold
    # devices that LVS at the top counts.
    write_verilog -remove_cells $final(physical_cells) $views(dir)/$design(top).v
    write_verilog -include_pwr_gnd $views(dir)/$design(top)_lvs.v

    # Parasitics
    # The kit has one set of extraction rules, so one SPEF serves every corner.
    # It is extracted from the final DEF as the stages' timing is.
    extract_def $design(out)/final.def $views(spef)

    # Supply straps as pins
    # The straps of every layer in views(supply_layers) join the grid's own
    # pins here, in this session alone, so that the top can land on any of
    # those layers.
    foreach net_name [list $design(power) $design(ground)] {
      set net [$block findNet $net_name]
      set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
      foreach layer_name $views(supply_layers) {
        set layer [$tech findLayer $layer_name]
        set pinned [llength [lmap box [$bpin getBoxes] {expr {[$box getTechLayer] eq $layer ? 1 : [continue]}}]]
        set added 0
        if {$pinned == 0} {
          foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
              if {[$box getTechLayer] eq $layer && ![$box isVia]} {
                odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr added
              }
            }
          }
        }
        if {$pinned + $added == 0} {
          error "views: $net_name has no straps on $layer_name"
        }
        puts "views: $net_name pin on [expr {$pinned + $added}] $layer_name straps, $added of them added"
      }
    }

    # Abstract
    set raw $views(dir)/abstract_raw.lef
    write_abstract_lef -edge_detail $views(edge_detail) $raw

    # Pin shapes, each grown by its layer's spacing
    set halos {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set grow [$layer getSpacing]
          dict lappend halos [$layer getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
      }
    }

    # Obstructions clear of the pins
    # The abstract merges each pin into the grown shapes of its own wire, so
    # a pin at the edge sits under an obstruction of its own layer, and the
    # router at the top finds no access to it. We cut every pin out of the
    # obstructions with a margin of its layer's spacing.
    set in [open $raw]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set obs_start [lsearch -exact $lines "  OBS"]
    if {$obs_start < 0} {
      error "views: $raw has no obstructions"
    }
    set obs_end [lsearch -exact -start $obs_start $lines "  END"]
    set layers {}
    set shapes {}
    foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend layers $layer
      } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend shapes $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      } else {
        error "views: unread obstruction line in $raw: $line"
      }
    }
    set obstructions {}
    set cut 0
    foreach layer $layers {
      set kept {}
      foreach rect [dict get $shapes $layer] {
        set pieces [list $rect]
        if {[dict exists $halos $layer]} {
          lassign $rect x0 y0 x1 y1
          foreach halo [dict get $halos $layer] {
            lassign $halo hx0 hy0 hx1 hy1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} continue
            incr cut
            set next {}
            foreach piece $pieces {
              lappend next {*}[subtract_rect $piece $halo]
            }
            set pieces $next
          }
        }
        lappend kept {*}$pieces
      }
      if {[llength $kept] > 0} {
        lappend obstructions "    LAYER $layer ;"
        foreach rect $kept {
          lappend obstructions "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}] { }] ;"
        }
      }
    }
    set lines [lreplace $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}] {*}$obstructions]
    set lef $views(dir)/$design(top).lef
    set out [open $lef w]
    puts $out [join $lines \n]
    close $out
    file delete $raw
    stamp_view $lef "# Generated by flow/stages/views.tcl from $views(stage).odb"
    puts "views: abstract with [llength [$block getBTerms]] pins, $cut pin cuts in the obstructions"
  }

  sdc_* {
    # Constraints of a mode as sign-off reads them, written out in full
    # Port budgets count from the register nearest the mean clock arrival,
    # which the SDC picks once the wires are read. With all three corners
    # loaded, the register picked is near the mean at each of them.
    set mode [string range $views(step) 4 end]
    set mode_sdc constraints/$mode.sdc
    read_corner_libs {SS TT FF}
    read_final_db
    set_thread_count $design(threads)
    read_spef $views(spef)
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    foreach scene [sta::scenes] {
      set name [$scene name]
      puts [format "views: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }

    # Each library corner repeats the SRAM's derates: one copy of each line.
    # The writer names the driving cells' library of the first corner; without
    # it the cell is found in whichever corner's libraries the top reads, so
    # that a session with the fast libraries alone reads the file too.
    set path $views(dir)/$design(top)_$mode.sdc
    write_sdc $path
    set in [open $path]
    set lines {}
    foreach line [split [string trimright [read $in] \n] \n] {
      if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
      }
      if {![info exists seen($line)] || [string match "#*" $line]} {
        lappend lines $line
        set seen($line) 1
      }
    }
    close $in
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
    stamp_view $path "# Generated by flow/stages/views.tcl from $views(stage).odb and $mode_sdc"

    # Constraints of the timing models
    # The models are measured from the ports, so the port delays go, and so
    # do the drivers, which the models would count into every arc. Case
    # analysis goes too: one model a corner serves both modes, and the scan
    # enable keeps its arcs. The derates stay: the model writer puts them into the
    # port checks and leaves the delay arcs to the top's own derates.
    if {$mode eq "func"} {
      set in [open $path]
      set lines [lrange [split [string trimright [read $in] \n] \n] 1 end]
      close $in
      set out [open $views(model_sdc) w]
      puts $out "# Generated by flow/stages/views.tcl from [file tail $path], for the timing models"
      foreach line $lines {
        if {![regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_case_analysis) } $line]} {
          puts $out $line
        }
      }
      close $out
    }
  }

  model_* {
    # One corner a session: with several loaded, the fast model takes the
    # slow corner's clock-to-output.
    set corner [string toupper [string range $views(step) 6 end]]
    read_corner_libs [list $corner]
    read_final_db
    set_thread_count $design(threads)
    read_spef $views(spef)
    read_sdc $views(model_sdc)
    set name $design(top)_[string tolower $corner]
    write_timing_model -corner $corner -library_name $name -cell_name $design(top) $views(dir)/$name.lib
    stamp_view $views(dir)/$name.lib "/* Generated by flow/stages/views.tcl from $views(stage).odb at $corner */" \
      [list "  /* Of the two rising_edge groups of an output, the one with an sdf_cond holds the early times. */"]
  }

  default {
    error "views: VIEWS_STEP is physical, sdc_MODE or model_CORNER, not '$views(step)'"
  }
}
