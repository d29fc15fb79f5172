source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/eco/$design.odb
set reports $::env(FLOW_BUILD)/final
file mkdir $reports
set block [ord::get_db_block]

# fill after routing, since fill cells carry no signal pins, and in the B0 strip too
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# signal nets with pins on more than one cell or port and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set channel [open $reports/unrouted.txt w]
puts $channel "unrouted nets [llength $unrouted]"
foreach name $unrouted {
  puts $channel $name
}
close $channel
detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1

save_stage final
write_verilog $reports/$design.v
check_antennas -report_file $reports/antenna.txt

report_design_area > $reports/area.txt
