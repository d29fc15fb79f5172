source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set reports $::env(FLOW_BUILD)/route_global
file mkdir $reports

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack_report $reports/slack_first.txt

# repair on global-route parasitics, each round legalized and its moved nets routed again
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Setup and hold repair resize cells, which left two slew misses to sign-off (run 10a). Sign-off
# read one slew 3.4% over the limit that the global-route estimate had met (run 10b), hence the margin.
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
set added [expr {[llength [$block getInsts]] - $cells_before}]

check_placement -verbose
estimate_parasitics -global_routing
write_slack_report $reports/slack.txt "cells added by repair $added"
check_antennas -report_file $reports/antenna.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
foreach scene [dict keys $timing_corners] {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/paths_$scene.txt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 >> $reports/paths_$scene.txt
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $reports/worst_paths.txt

save_stage route_global
write_guides $reports/weevil.guide
