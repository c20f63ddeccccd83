# Where a stage's clock arrivals come from: the latest registers at SS and
# the buffers and gates ahead of them, the clock gates whose registers lie in
# more than one logic column, and the earliest driving register of each SRAM
# at FF, with arrivals midway between early and late as in the clock report

source scripts/clock_stage.tcl
source flow/lib/macros.tcl

set branches(latest) 10
set branches(paths) 3

# Logic column of an x in database units: 0 west of the west SRAM pair's
# middle, 1 up to the east pair's middle, 2 beyond. A register in the channel
# over a pair counts to the side that it is nearer.
set pairs [macro_pairs]
if {[dict size $pairs] != 2} {
  error "clock_branches: [dict size $pairs] SRAM pairs, not 2"
}
set column_edges {}
foreach side {0 1} {
  lassign [dict get $pairs $side] x0 unused x1
  lappend column_edges [expr {($x0 + $x1) / 2}]
}
proc logic_column {x} {
  set column 0
  foreach edge $::column_edges {
    if {$x < $edge} {
      return $column
    }
    incr column
  }
  return $column
}

proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_gate {inst} {
  return [string match $::clock(gate_pattern) [[$inst getMaster] getName]]
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / double([[ord::get_db_block] getDefUnits])}]]
}

# The buffers and gates from a clock pin back to the port, nearest first,
# each as {instance cell x y arrival_SS}
proc clock_path {inst pin} {
  set path {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        error "clock_branches: clock net [$net getName] has no driver"
      }
      break
    }
    lassign [$driver getLocation] x y
    set gate [is_gate $driver]
    set output [expr {$gate ? "GCLK" : "Y"}]
    set input [expr {$gate ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      error "clock_branches: [timer_name $driver] on the clock of [timer_name $inst] is no buffer or gate"
    }
    lappend path [list [timer_name $driver] [[$driver getMaster] getName] [um $x] [um $y] \
      [clock_arrival [get_pins [timer_name $driver]/$output] SS]]
    set net [[$driver findITerm $input] getNet]
  }
  return $path
}

# Registers with their arrival at SS and FF
set registers {}
foreach inst [$block getInsts] {
  if {![string match $scan(flop_pattern) [[$inst getMaster] getName]]} continue
  set pin [get_pins [timer_name $inst]/$scan(clock_pin)]
  dict set registers [timer_name $inst] [list $inst [clock_arrival $pin SS] [clock_arrival $pin FF]]
}
if {[dict size $registers] == 0} {
  error "clock_branches: no registers found"
}

file mkdir $design(out)/reports
set path_file $design(out)/reports/clock_branches_${stage}_$mode.rpt
set out [open $path_file w]
puts $out "Clock branches of $stage in mode $mode, ps, midway between early and late"
puts $out "Logic columns: 0 west, 1 centre, 2 east of the SRAM pairs' middles"

proc print_path {out inst {pin ""}} {
  if {$pin eq ""} {
    set pin $::scan(clock_pin)
  }
  puts $out [format "    %-44s %-24s %8s %8s %8s" instance cell x_um y_um SS]
  foreach stage [clock_path $inst $pin] {
    puts $out [format "    %-44s %-24s %8s %8s %8.1f" {*}$stage]
  }
}

# Latest registers, with the path of the first few that hang on different leaves
set by_ss [lsort -real -decreasing -index 1 [lmap {name row} $registers {list $name [lindex $row 1]}]]
puts $out ""
puts $out "Latest $branches(latest) of [dict size $registers] registers at SS"
puts $out [format "  %-56s %8s %8s %6s" register SS FF column]
foreach row [lrange $by_ss 0 [expr {$branches(latest) - 1}]] {
  lassign [dict get $registers [lindex $row 0]] inst ss ff
  puts $out [format "  %-56s %8.1f %8.1f %6d" [lindex $row 0] $ss $ff [logic_column [lindex [$inst getLocation] 0]]]
}
set leaves {}
foreach row $by_ss {
  set inst [lindex [dict get $registers [lindex $row 0]] 0]
  set leaf [[[$inst findITerm $scan(clock_pin)] getNet] getName]
  if {[dict exists $leaves $leaf]} continue
  dict set leaves $leaf 1
  puts $out "  clock of [lindex $row 0]:"
  print_path $out $inst
  if {[dict size $leaves] == $branches(paths)} break
}

# Gates across logic columns: every register behind the gate, through buffers
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::scan(flop_pattern) [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {![is_gate $inst] && [$inst getFirstOutput] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set gates 0
set across {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  incr gates
  set counts {}
  set times {}
  foreach register [gated_registers $inst] {
    dict incr counts [logic_column [lindex [$register getLocation] 0]]
    lappend times [lindex [dict get $registers [timer_name $register]] 1]
  }
  if {[dict size $counts] > 1} {
    lappend across [list [timer_name $inst] [logic_column [lindex [$inst getLocation] 0]] \
      [lmap column {0 1 2} {expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
if {$gates == 0} {
  error "clock_branches: no clock gates matching $clock(gate_pattern)"
}
puts $out ""
puts $out "Clock gates with registers in more than one logic column: [llength $across] of $gates, latest first"
puts $out [format "  %-44s %6s %18s %10s %10s" gate column "registers_0/1/2" first_SS last_SS]
foreach row [lsort -real -decreasing -index 4 $across] {
  lassign $row name column counts first last
  puts $out [format "  %-44s %6d %18s %10.1f %10.1f" $name $column [join $counts /] $first $last]
}

# Earliest driver of each SRAM at FF, and its clock for the SRAM that leads least
puts $out ""
puts $out "Earliest driving register of each SRAM at FF"
puts $out [format "  %-28s %8s %-56s %8s %8s" sram clock_FF "earliest driver" FF lead]
set least ""
dict for {name drivers} [sram_drivers] {
  set own [clock_arrival [get_pins $name/$clock(sram_pin)] FF]
  set earliest ""
  foreach driver $drivers {
    set ff [lindex [dict get $registers $driver] 2]
    if {$earliest eq "" || $ff < [lindex $earliest 1]} {
      set earliest [list $driver $ff]
    }
  }
  if {$earliest eq ""} {
    error "clock_branches: no register drives $name"
  }
  lassign $earliest driver ff
  puts $out [format "  %-28s %8.1f %-56s %8.1f %8.1f" $name $own $driver $ff [expr {$ff - $own}]]
  if {$least eq "" || $ff - $own < [lindex $least 2]} {
    set least [list $name $driver [expr {$ff - $own}] [$block findInst $name]]
  }
}
lassign $least sram driver lead sram_inst
puts $out "  clock of $driver, which leads $sram by [format %.1f $lead] ps at FF:"
print_path $out [lindex [dict get $registers $driver] 0]
puts $out "  clock of $sram:"
print_path $out $sram_inst $clock(sram_pin)
close $out
puts "clock_branches: [dict size $registers] registers, [llength $across] of $gates clock gates across logic columns, report $path_file"
