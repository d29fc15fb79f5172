source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

# One corner a session, named by its kit tag. With several corners in one session the port delays
# take a reference pin whose clock arrival suits all of them, and sign-off times each on its own.
set tag $::env(TIMING_CORNER)
set timing_corners [dict create $tag $tag]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set stage $::env(TIMING_STAGE)
set report $::env(TIMING_REPORT)

read_corner_libraries
read_db $::env(FLOW_BUILD)/$stage/$design.odb

# parasitics ahead of the constraints, because the port delays choose their reference pins
# from the clock arrivals on the routed wires
read_spef -corner $tag $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the parasitics must belong to this layout
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "timing: cannot read report_parasitic_annotation"
}
set block [ord::get_db_block]
set wired 0
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} {
    set pin [$block findBTerm $name]
  }
  if {$pin eq "NULL"} {
    error "timing: unannotated driver $name is not in the layout"
  }
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$partial || $wired} {
  error "timing: $wired routed drivers without parasitics and $partial in part, so the SPEF is not of this layout"
}

write_slack_report $report \
  "mode $mode, corner $tag, layout $stage" \
  [format "worst setup %.2f ps, worst hold %.2f ps, over every path group" \
     [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  "drivers without parasitics $unannotated, none of them on a routed net" \
  ""
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $report
