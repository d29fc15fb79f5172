source $::env(FLOW_SETUP)
set script_dir [file dirname [info script]]
source $script_dir/../flow/lib/common.tcl
set_thread_count $threads

# Each line for the check starts with "handoff:". A role reads one view into a session of its own:
# sdc reads a mode's constraints onto the netlist, block times the netlist on its parasitics,
# and model times the Liberty view inside a wrapper.
set role $::env(CHECK_ROLE)
set tag $::env(CHECK_CORNER)
set port $::env(CHECK_PORT)
set clock_name $::env(CHECK_CLOCK)

proc say {args} {
  puts "handoff: [join $args]"
}

proc report_port_arrival {port} {
  with_output_to_variable text {report_arrival -digits 3 [get_ports $port]}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      say arrival $port [string trim $line]
    }
  }
}

if {$role eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)
  create_clock -name $clock_name -period $::env(CHECK_PERIOD) [get_ports $clock_name]
  set_propagated_clock [all_clocks]
  set_load $::env(CHECK_LOAD) [get_ports $port]
  report_port_arrival $port
  say done
  exit
}

set timing_corners [dict create $tag $tag]
read_corner_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $design

if {$role eq "block"} {
  read_spef -corner $tag $::env(CHECK_SPEF)
}

say read_sdc begin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  say read_sdc end
  say read_sdc error [string map {\n " "} $message]
  say done
  exit
}
say read_sdc end

foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  say clock [get_name $clock] period [get_property $clock period] sources {*}$sources
}

if {$role eq "block"} {
  with_output_to_variable annotation {report_parasitic_annotation}
  foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      say annotation [string map {" " _} $kind] $count
    }
  }
  report_port_arrival $port
}
say done
