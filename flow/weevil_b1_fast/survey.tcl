source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

set tag $::env(SURVEY_CORNER)
set timing_corners [dict create $tag $tag]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set report $::env(SURVEY_REPORT)

read_corner_libraries
read_db $::env(SURVEY_DB)
read_spef -corner $tag $::env(SURVEY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "survey: cannot read report_parasitic_annotation"
}
write_slack_report $report "layout $::env(SURVEY_DB)" "mode $mode, corner $tag, drivers without parasitics $unannotated"
set channel [open $report a]

proc vt_of {master} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *${suffix} $master]} {
      return $vt
    }
  }
  return other
}

# unit of an instance: its first two levels of hierarchy
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return top
  }
  join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

# every core_clk setup endpoint that fails, or would fail with this much less period
foreach {label shortfall} {failing 0} {
  set by_unit {}
  set vt_cells {}
  set ends 0
  foreach path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [sta::time_ui_sta $shortfall]] {
    incr ends
    set end [get_full_name [$path endpoint]]
    dict incr by_unit [unit_of $end]
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        dict set vt_cells [get_full_name $inst] [vt_of $master]
      }
    }
  }
  puts $channel "\nsetup endpoints of core_clk with slack under $shortfall ps ($label): $ends"
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $channel [format "  %-40s %6d" $unit $count]
  }
  set mix {}
  foreach {inst vt} $vt_cells {
    dict incr mix $vt
  }
  set total [dict size $vt_cells]
  puts -nonewline $channel "  cells on their worst paths: $total"
  foreach {vt count} [lsort -stride 2 $mix] {
    puts -nonewline $channel [format ", %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max(1, $total)}]]
  }
  puts $channel ""
}

# Vt mix of every logic cell of the layout
set mix {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set vt [vt_of [$master getName]]
  if {$vt eq "other"} {
    continue
  }
  dict incr mix $vt
  incr total
}
puts -nonewline $channel "\ncore cells of the layout: $total"
foreach {vt count} [lsort -stride 2 $mix] {
  puts -nonewline $channel [format ", %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
puts $channel ""

# the port and macro paths that the plan names
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  format "%.2f ps (%s to %s)" [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}
set macro_data {}
foreach pin [get_pins -hierarchical */wd_in* -quiet] { lappend macro_data $pin }
foreach pin [get_pins -hierarchical */wdata_in* -quiet] { lappend macro_data $pin }
set gate_enable [get_pins -quiet {u_front.u_egress.u_decision_gate.u_cell/ENA}]
foreach delay {max min} {
  puts $channel "\n$delay paths named by the plan"
  puts $channel "  dec_valid out:                  [worst -path_delay $delay -to [get_ports dec_valid]]"
  if {[llength $gate_enable]} {
    puts $channel "  dec_ready to the gate enable:   [worst -path_delay $delay -from [get_ports dec_ready] -to $gate_enable]"
  } else {
    puts $channel "  dec_ready to the gate enable:   pin u_front.u_egress.u_decision_gate.u_cell/ENA not found"
  }
  puts $channel "  dec_ready, any end:             [worst -path_delay $delay -from [get_ports dec_ready]]"
  puts $channel "  worst macro write-data input:   [worst -path_delay $delay -to $macro_data] ([llength $macro_data] pins)"
}

# Clock arrivals of the rising edge, midway between early and late so that derates cancel: the
# flops' spread, and each macro clock pin's lead on the flops' mean arrival.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
foreach clock {core_clk fabric_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
      lappend flops [arrival $pin]
    }
  }
  # a register file has a read and a write clock, and both count
  foreach cell [all_registers -cells -clock $clock] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macros [get_full_name $pin] [arrival $pin]
      }
    }
  }
  if {![llength $flops]} {
    puts $channel "
clock $clock flops 0"
    continue
  }
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  puts $channel [format "
clock %s flops %d min %.2f mean %.2f max %.2f skew %.2f" $clock [llength $flops] $low $mean $high [expr {$high - $low}]]
  foreach {pin value} $macros {
    puts $channel [format "macro_clock %s %s arrival %.2f lead %.2f" $clock $pin $value [expr {$mean - $value}]]
  }
}

# worst hold slack of the paths that start at each listed cell, in this mode
if {[info exists ::env(SURVEY_LAUNCH_LIST)] && $::env(SURVEY_LAUNCH_LIST) ne ""} {
  set list [open $::env(SURVEY_LAUNCH_LIST)]
  set names [lsort -unique [split [string trim [read $list]] \n]]
  close $list
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set listed 0
  foreach name $names {
    set plain [string map {\\ {}} $name]
    if {$plain eq "" || ![dict exists $registers $plain]} {
      continue
    }
    incr listed
    set paths [find_timing_paths -from [get_cells $plain] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      puts $channel "launch_hold $plain none"
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "launch_hold %s %.2f %s" $plain [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
  }
  puts $channel "launch_hold_registers $listed of [llength $names] listed cells"
}
close $channel

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $report
