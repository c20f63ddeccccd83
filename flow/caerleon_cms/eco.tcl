# caerleon_cms ECO: the last setup and hold misses on the routed database

set eco(setup_margin) [dict get $::kit_setup_margin drt]

# Hold repair takes 2 ps over the block's margin: the nets that it adds are
# timed on estimates until the next extraction, and the SDC picks the port
# budgets' reference register again on the new wires. Two picks on the same
# wires of close-r2 stood 1.2 ps apart, and with 1 ps in hand close-r4 ended
# at +7.2 ps at FF by the flow and +5.9 ps by sign-off (runs/hold_margin.rst).
set eco(hold_margin) [expr {$repair(hold_margin) + 2}]

# Slew and load on the extracted wires first, with a tenth in hand: a
# repeater that met the slew limit by the estimate missed it by 34 ps when
# extracted (run full1). The scan enable tree is repaired too, with its case
# lifted as at placement.
unset_case_analysis [get_ports $scan(enable)]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan(enable)]

# Hold next, at both corners, then setup at SS with what hold left. Each
# repair does nothing where its margin is met.
repair_timing -hold -hold_margin $eco(hold_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
