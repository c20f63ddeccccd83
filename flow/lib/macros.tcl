# Macro queries

# Outline {x0 y0 x1 y1} in database units of the macros on each side of the
# core's middle, by side: 0 west, 1 east
proc macro_pairs {} {
  set block [ord::get_db_block]
  set centre [[$block getCoreArea] xCenter]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] >= $centre}]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $pairs $side]} {
      lassign [dict get $pairs $side] x0 y0 x1 y1
      set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set pairs $side $outline
  }
  return $pairs
}
