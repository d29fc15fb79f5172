# a chain keeps to one clock, so each scan port is timed on the clock of the register it meets;
# before the chains are stitched the ports meet no register and default to core_clk
proc scan_port_clock {port fabric_registers} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] in $fabric_registers} {
      return fabric_clk
    }
  }
  return core_clk
}

proc constrain_scan_ports {share} {
  global outside
  set fabric_registers [lmap cell [all_registers -cells -clock fabric_clk] {get_full_name $cell}]
  foreach port [get_ports {scan_in* scan_out*}] {
    set clock [scan_port_clock $port $fabric_registers]
    set budget [expr {$share * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}[dict get $outside $clock] -max $budget $port
      set_input_delay {*}[dict get $outside $clock] -min 0 $port
    } else {
      set_output_delay {*}[dict get $outside $clock] -max $budget $port
      set_output_delay {*}[dict get $outside $clock] -min 0 $port
    }
  }
}
