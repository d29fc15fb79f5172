source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl

# setup slack and slew at the D pins of the counter and of read-data bit 8, at SS in the func mode
set timing_corners [dict create SS SS]
read_corner_libraries
read_db $::env(COUNTER_DB)
read_spef -corner SS $::env(COUNTER_SPEF)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(COUNTER_REPORT) w]
puts $channel "register setup_ps slew_ps"
set registers {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend registers "u_xcore.skips\\\[$bit\\\]"
}
lappend registers "u_ahb.ahb_hrdata\\\[8\\\]"
foreach register $registers {
  set pin [get_pins "${register}\$*/D"]
  if {[llength $pin] != 1} {
    error "counter: [llength $pin] D pins of $register"
  }
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $channel [format "%s %.1f %.1f" [string map {\\ ""} $register] $worst $slew]
}
close $channel
