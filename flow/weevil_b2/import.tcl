source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

# the spliced DEF becomes the ECO's database, which B0's final stage reads
read_libraries
read_def $::env(IMPORT_DEF)
set reports $::env(FLOW_BUILD)/eco
file mkdir $reports

set faults [wiring_faults]
set channel [open $reports/wiring.txt w]
puts $channel "wiring faults $faults"
close $channel
save_stage eco
