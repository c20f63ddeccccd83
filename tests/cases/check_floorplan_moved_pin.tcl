# rst_n moved from the middle of the south edge to the west edge
place_pin -pin_name rst_n -layer M4 -location {0 100} -force_to_die_boundary
