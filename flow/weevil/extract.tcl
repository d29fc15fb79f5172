source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

read_libraries
read_def $::env(EXTRACT_DEF)

# The rules file holds no via resistance. The cut layers take the kit's values from setRC.tcl,
# which sets them in the database once a design is linked, and a cut left at 0 ohm fails the run.
source $platform_dir/setRC.tcl
set tech [ord::get_db_tech]
set bottom [[$tech findLayer M1] getRoutingLevel]
set top [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set below [$layer getLowerLayer]
  if {$below eq "NULL" || [$below getRoutingLevel] < $bottom || [$below getRoutingLevel] >= $top} {
    continue
  }
  if {[$layer getResistance] <= 0} {
    error "extract: via layer [$layer getName] has no resistance after setRC.tcl"
  }
  puts "via [$layer getName] [$layer getResistance] ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
