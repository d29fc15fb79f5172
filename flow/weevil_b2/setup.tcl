source [file join [file dirname [info script]] .. weevil_b1 setup.tcl]

# B2 keeps every B1 cell, fill included, and routes only the changed nets below M5
set eco_top_layer M4
set new_net_prefix b2_

# the wiring check comes with the tool set, and a run without one stops
if {[info exists ::env(FLOW_WIRING_CHECK)] && $::env(FLOW_WIRING_CHECK) ne ""} {
  source $::env(FLOW_WIRING_CHECK)
}
if {[info procs wiring_faults] eq ""} {
  proc wiring_faults {} {
    error "no wiring check is defined for this tool set"
  }
}
