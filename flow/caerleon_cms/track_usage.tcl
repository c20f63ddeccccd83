# caerleon_cms figures for kit setup: the SLVT cap and the track usage that
# wire C is priced at

# SLVT share of all cells, from the Caerleon-CMS plan
set slvt_cap_pct 25

# Track usage
# From the track usage table of make rc-correlation on layout final-r1. The
# Caerleon-CMS plan derives the wire C from them (Wire R and C).

# Share of each layer's track length that carries metal, over the area open
# to routing on the layer (M1 to M4 stop at the SRAMs)
set track_usage(occupancy) {
  M1 0.054 M2 0.258 M3 0.243 M4 0.342 M5 0.348 M6 0.391 M7 0.324 M8 0.283 M9 0.255
}

# Share of a signal wire's sides with metal on the next track
set track_usage(neighbour) {M2 0.393 M3 0.374 M4 0.498 M5 0.474 M6 0.519 M7 0.483}

# Drawn metal per um of routed signal wire: half a width past each segment
# end, via pads and patches
set track_usage(metal) {M2 1.076 M3 1.040 M4 1.025 M5 1.019 M6 1.010 M7 1.008}

# Straight signal wire segments per um of routed length
set track_usage(segments) {M2 2.26 M3 1.36 M4 0.551 M5 0.312 M6 0.193 M7 0.151}
