source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/place/$design.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# the tree is priced on the layers that global routing gives it. Priced on the signal layers, it
# came out up to 80 ps slower on global routes behind the clock gates, and repair there added 4,710 hold
# buffers (run 10a).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer

# macro clock pins come off their nets while the register tree is built
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_clock_pins] / 2}]"

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew -no_gate_clones

set register_cells [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] ni $macro_masters} {
    dict set register_cells [$inst getId] 1
  }
}
set dbu [$block getDbUnitsPerMicron]

# The macros get a tree of their own from the clock root, so that they load no net of the register
# tree. Climbing the register tree with their buffers raised flop skew from 37.9 to 49.6 ps (run 07).
# The macro tree comes out well ahead of the flops, which gives the macro inputs their 50 ps of hold,
# and a buffer at its head takes it back towards the advance where it leads by more.
set root_net [[$block findBTerm core_clk] getNet]
set macro_net [odb::dbNet_create $block macro_clock_root]
$macro_net setSigType CLOCK
foreach {iterm old} $macro_clock_pins {
  $iterm connect $macro_net
}
set root_driver [[lindex [$root_net getITerms] 0] getInst]
lassign [$root_driver getLocation] root_x root_y
set head [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_head]
$head setLocation $root_x [expr {$root_y + round(2 * $row_height * $dbu)}]
$head setPlacementStatus PLACED
[$head findITerm A] connect $root_net
[$head findITerm Y] connect $macro_net
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffer -root_buf $clock_buffer \
  -max_skew $macro_clock_skew

set flop_clock_pins {}
set macro_clock_sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $register_cells [$inst getId]]} {
    lappend flop_clock_pins $pin
  } else {
    lappend macro_clock_sinks $pin
  }
}
proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set_propagated_clock [all_clocks]
for {set step 0} {$step <= $macro_clock_steps} {incr step} {
  estimate_parasitics -placement
  set flop_mean [mean_late_arrival $flop_clock_pins]
  set lead [expr {$flop_mean - [mean_late_arrival $macro_clock_sinks]}]
  set aim [expr {$macro_clock_lead * $flop_mean}]
  puts [format "macro clock step %d: macros lead the flops by %.1f ps, aim %.1f ps" $step $lead $aim]
  if {$lead < $aim + $macro_clock_tolerance || $step == $macro_clock_steps} {
    break
  }
  insert_buffer -buffer_cell $clock_buffer -net [[$head findITerm Y] getNet] -buffer_name macro_clock_delay \
    -net_name macro_clock_delayed -location [list [expr {$root_x / double($dbu) + 2.0 * $step}] [expr {$root_y / double($dbu) + 4 * $row_height}]]
}

# chains follow the clock leaves now that the tree stands, so that a Q to SI step has skew only where it
# changes leaf. Stitched by location alone, 4,906 of 13,116 such steps needed hold buffers (run 08c).
source $flow_dir/scan_restitch.tcl

# port budgets now count from the mean register arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# setup repair can leave a slow input behind its new buffers
repair_design

set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(FLOW_BUILD)/cts
file mkdir $reports

write_slack_report $reports/slack.txt "hold buffers $hold_buffers"

report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew > $reports/skew.txt
report_clock_skew -hold >> $reports/skew.txt
report_cts -out_file $reports/tree.txt
foreach scene [dict keys $timing_corners] {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/paths_$scene.txt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 >> $reports/paths_$scene.txt
}

save_stage cts
