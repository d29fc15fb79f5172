source $::env(HANDOFF_SETUP)

# make's THREADS bounds every hand-off session, the extraction too
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
}

# corners of the timing models and of the parasitics
set handoff_corners {SS TT FF}

# chip routes cross the block on this layer, in the bands that the floorplan keeps
set band_layer M7
