source [file join [file dirname [info script]] .. weevil setup.tcl]

# outline: B0 gives up the strip that A0 kept clear at its east edge, and the origin and the
# other three edges stay where A0 has them
set eco_strip $b0_strip
set die_width 262.008
set b0_strip 0

# east pins keep their order and y and move west with the edge
set pin_moving_edges {east}

# Cells that reach the new endcap column move at most this far (x and y, in um). A0 keeps the
# strip clear, so the cut stops if more than this share of the cells would have to move.
set eco_max_displacement {40 10}
set eco_move_limit 0.01

# make's THREADS, where the make fragment passes it, bounds every step
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
  set route_threads $::env(FLOW_THREADS)
}
