# Scan chains stitched by placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc bterm_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[$bterm getBBox] yCenter]
}

# Bands
# We cut the flops into one band per chain by height, with equal counts. Each
# band starts at the scan input of the same rank from the bottom of the west
# edge, and ends at the scan output of that rank on the east edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan(flop_pattern) [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chains $scan(chains)

set inputs {}
set outputs {}
for {set i 0} {$i < $chains} {incr i} {
  lappend inputs [list $i [bterm_y "scan_in\[$i\]"]]
  lappend outputs [list $i [bterm_y "scan_out\[$i\]"]]
}
set inputs [lsort -integer -index 1 $inputs]
set outputs [lsort -integer -index 1 $outputs]

# Order within a band
# The chain snakes through columns a few microns wide, up one column and down
# the next, from west to east. Once the tree is built, it takes the flops of
# one clock leaf in a row and the leaves from west to east, so that few links
# join flops of different leaves and need hold buffers.
proc snake {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    set height [expr {$slot % 2 ? -$y : $y}]
    lappend keyed [list $inst $slot $height]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap flop $keyed {lindex $flop 0}]
}

set column [expr {round($scan(column) * $dbu)}]
set first 0
set order {}
for {set rank 0} {$rank < $chains} {incr rank} {
  set size [expr {$count / $chains + ($rank < $count % $chains)}]
  set band [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  if {$scan(by_leaf)} {
    set leaves {}
    foreach flop $band {
      dict lappend leaves [[[lindex $flop 0] findITerm $scan(clock_pin)] getNet] $flop
    }
    set ranked {}
    dict for {net members} $leaves {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
      lappend ranked [list $x [snake $members $column]]
    }
    set insts [concat {*}[lmap leaf [lsort -integer -index 0 $ranked] {lindex $leaf 1}]]
  } else {
    set insts [snake $band $column]
  }
  set chain [lindex $inputs $rank 0]
  if {[lindex $outputs $rank 0] != $chain} {
    puts "scan: chain $chain ends at the output of another rank"
  }
  dict set order $chain $insts
}

# Stitching
# SI leaves its tie net and takes the previous flop's QN, or the scan input at
# the head. The buffer in front of each scan output takes the tail's QN in
# place of its tie.
set freed {}
dict for {chain insts} $order {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $insts {
    set si [$inst findITerm $scan(in_pin)]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      lappend freed [$net getName]
    }
    $si connect $previous

    set qn [$inst findITerm $scan(out_pin)]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$position]
      $qn connect $previous
    }
    incr position
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match $scan(out_buffer) [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no buffer in front of it"
  }
  set input [[$driver getInst] findITerm A]
  lappend freed [[$input getNet] getName]
  $input disconnect
  $input connect $previous
}

# Dead ties
# Tie cells, and buffers behind them, that have lost every load go away.
set removed 0
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend freed [[$input getNet] getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# Order file
# One line a flop, head first. SDFH holds the inverse of what it shifted in,
# so the value flips at each position of a chain.
set out [open $design(out)/$scan(order_file) w]
puts $out "# chain position instance"
dict for {chain insts} $order {
  set position 0
  foreach inst $insts {
    puts $out "$chain $position [$inst getName]"
    incr position
  }
}
close $out

set lengths [lmap {chain insts} $order {llength $insts}]
puts "scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $removed tie cells and buffers removed"
