source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/route_global/$design.odb
set reports $::env(FLOW_BUILD)/route
file mkdir $reports

read_guides $::env(FLOW_BUILD)/route_global/$design.guide
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

save_stage route
