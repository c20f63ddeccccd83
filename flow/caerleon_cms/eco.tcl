# caerleon_cms ECO: the last setup and hold misses on the routed database

set eco(setup_margin) [dict get $::kit_setup_margin drt]

# Hold first, at both corners, then setup at SS with what hold left
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $repair(hold_margin)
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco(setup_margin)
}
