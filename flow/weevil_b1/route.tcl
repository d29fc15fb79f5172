source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/patch/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(FLOW_BUILD)/route
file mkdir $reports
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reroute {}
set channel [open $::env(FLOW_BUILD)/patch/reroute.txt]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    lappend reroute [lindex $line 1]
  }
}
close $channel

# only the nets whose pins changed lose their wires; every other net keeps B0's routing
global_route -start_incremental
set destroyed 0
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: net $name of the patch is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "nets routed again: [llength $reroute], wires destroyed: $destroyed"

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
save_stage route

set markers 0
set channel [open $reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
if {$markers} {
  error "route: the router left $markers markers, listed in $reports/route_drc.rpt"
}
