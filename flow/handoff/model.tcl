source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

# One corner a session. With several loaded, the fast model takes the slow clock-to-output and
# hides hold at the chip.
set tag $::env(HANDOFF_CORNER)
set timing_corners [dict create $tag $tag]
read_corner_libraries
read_db $::env(HANDOFF_DB)
read_spef -corner $tag $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -scene $tag -library_name ${design}_$tag -cell_name $design $::env(HANDOFF_LIB)

# the block's own clock-to-output on dec_valid, for the log
report_arrival -digits 2 [get_ports dec_valid]
report_checks -to [get_ports dec_valid] -path_delay min_max -fields {slew cap} -digits 2
