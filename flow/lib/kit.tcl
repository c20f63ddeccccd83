# Kit views, kit settings and stage databases

set kit(platform) $::env(FLOW_HOME)/platforms/asap7

# The kit's LEF files: technology, the cell flavours in use and the SRAM
proc kit_lefs {} {
  global kit design
  set tags {RVT R LVT L SLVT SL}
  set lefs [list $kit(platform)/lef/asap7_tech_1x_201209.lef]
  foreach vt $design(vts) {
    lappend lefs $kit(platform)/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
  }
  lappend lefs $kit(platform)/lef/$design(sram).lef
  return $lefs
}

proc read_kit_lefs {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

proc read_kit_libs {} {
  global kit design
  foreach vt $design(vts) {
    foreach lib [lsort [glob $kit(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_$design(corner)_nldm_*]] {
      read_liberty $lib
    }
  }
  read_liberty $kit(platform)/lib/NLDM/$design(sram).lib
}

# The kit settings set layer values and leave their lists in globals. The
# dont-use list names every flavour, of which we load only some.
proc apply_kit_settings {} {
  global design
  if {![file exists $design(kit)]} {
    error "kit settings $design(kit) not found"
  }
  uplevel #0 [list source $design(kit)]
  set_dont_use [get_lib_cells -quiet $::kit_dont_use]
  set_thread_count $design(threads)
}

proc load_netlist {} {
  global design
  read_kit_lefs
  read_kit_libs
  read_verilog $design(netlist)
  link_design $design(top)
  read_sdc $design(sdc)
  apply_kit_settings
}

# Each corner's Liberty under a corner of its own name. The SRAM has a
# typical view only, which serves every corner.
proc read_corner_libs {corners} {
  global kit design
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $design(vts) {
      foreach lib [lsort [glob $kit(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $kit(platform)/lib/NLDM/$design(sram).lib
  }
}

proc load_stage {name {corners {}}} {
  global design
  if {[llength $corners] > 0} {
    read_corner_libs $corners
  } else {
    read_kit_libs
  }
  read_db $design(out)/$name.odb
  read_sdc $design(sdc)
  apply_kit_settings
}

# Constraints behind the tree, where port budgets count from the mean clock
# arrival
proc read_constraints {} {
  global design
  set ::clock_tree_built 1
  read_sdc $design(sdc)
}

proc save_stage {name} {
  global design
  file mkdir $design(out)
  write_db $design(out)/$name.odb
  write_def $design(out)/$name.def
}

# Extracted wires for the timer, through a SPEF that later sessions can read
# Port budgets count from the register at the mean clock arrival, which the
# SDC picks as it is read. So the SDC is read again on the extracted wires,
# and the SPEF after it, since a load set later is timed wrongly until then.
# Read on estimated wires only, the pick can miss the routed mean, and hold
# misses at input ports go unseen.
proc read_extracted {name} {
  global design
  extract_def $design(out)/$name.def $design(out)/$name.spef
  read_spef $design(out)/$name.spef
  read_constraints
  read_spef $design(out)/$name.spef
}

# Extraction of a stage's DEF with the kit's rules, in OpenROAD's own
# extractor in a session of its own (OPENROAD in the environment names it).
# We use it in place of the router's extraction, which splits long nets into
# finer pieces and can time a clock trunk faster than sign-off does. This
# extraction gives sign-off's parasitics. Each cut layer takes the resistance
# that the kit settings gave it in this session.
proc extract_def {def spef {rules ""}} {
  global kit
  set cuts {}
  # Cuts between layers that the block uses need a value; those above them
  # (V9 to the pad layer) carry nothing.
  set used [concat $::kit_signal_layers $::kit_power_layers]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below eq "NULL" || $above eq "NULL" || [$below getName] ni $used || [$above getName] ni $used} continue
    if {[$layer getResistance] <= 0} {
      error "extract_def: cut layer [$layer getName] has no resistance; load the kit settings first"
    }
    lappend cuts [$layer getName] [$layer getResistance]
  }
  if {![file exists $def]} {
    error "extract_def: $def not found"
  }
  set base [file rootname $spef]_extract
  set script [open $base.tcl w]
  puts $script "# Written by extract_def in flow/lib/kit.tcl"
  foreach lef [kit_lefs] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $def]
  foreach {cut ohms} $cuts {
    puts $script "\[\[ord::get_db_tech\] findLayer $cut\] setResistance [format %.6g $ohms]"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  if {$rules eq ""} {
    set rules $kit(platform)/rcx_patterns.rules
  }
  puts $script [list extract_parasitics -ext_model_file $rules]
  puts $script [list write_spef $spef]
  close $script
  set tool [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file delete -force $spef
  if {[catch {exec $tool -exit $base.tcl > $base.log 2>@1} message]} {
    error "extract_def: extraction of $def failed ($message); see $base.log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract_def: no parasitics written for $def; see $base.log"
  }
  puts "extract_def: $spef from $def"
}
