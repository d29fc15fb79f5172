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
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# macro clock pins come off their nets while the tree is built, or the builder gives them a tree of their own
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

# each macro gets a clock buffer of its own beside it, fed from the net above the nearest leaf that drives
# flops. A macro clock pin loads 25 fF, so several on one leaf slowed it by 50 ps and more. A feed one level
# higher slowed the flops below that net instead (62 ps of skew). Only buffers are followed from the
# macro's own clock net, so a macro never moves behind a clock gate.
set register_cells [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] ni $macro_masters} {
    dict set register_cells [$inst getId] 1
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc register_leaves {root} {
  global register_cells upstream
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver {}
    set has_registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            dict set upstream [[$output getNet] getName] $net
          }
        }
      } elseif {[dict exists $register_cells [$inst getId]]} {
        set has_registers 1
      }
    }
    if {$has_registers && $driver ne {}} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

set macro_roots [dict create]
foreach {iterm root} $macro_clock_pins {
  dict lappend macro_roots [[$iterm getInst] getName] [list $iterm $root]
}

set dbu [$block getDbUnitsPerMicron]
set upstream [dict create]
set macro_buffers {}
set longest 0.0
dict for {name pins} $macro_roots {
  lassign [lindex $pins 0] iterm root
  set root_name [$root getName]
  if {![info exists leaves($root_name)]} {
    set leaves($root_name) [register_leaves $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set feed $root
  set best_distance inf
  foreach {net driver} $leaves($root_name) {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set feed [input_net $driver]
    }
  }
  set loads {}
  foreach entry $pins {
    set iterm [lindex $entry 0]
    $iterm connect $feed
    lappend loads [sta::db_to_sta_pin $iterm]
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins $loads -buffer_name macro_clock \
    -net_name macro_clock -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  lappend macro_buffers [$iterm getNet]
  if {$best_distance ne "inf"} {
    set longest [expr {max($longest, $best_distance / double($dbu))}]
  }
}
puts [format "macros with their own clock buffer: %d, farthest %.1f um from the nearest register leaf" \
  [dict size $macro_roots] $longest]

# macro inputs need 50 ps of hold, so each macro buffer climbs its branch until the macro clock leads the
# late flop mean by the advance, and steps back where it overshoots. The shift is
# measured at the slow corner and comes out about two thirds as large at the fast one.
proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
}

set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $register_cells [[$iterm getInst] getId]]} {
      set total [expr {$total + [late_arrival $iterm]}]
      incr count
    }
  }
  set target [expr {$total / $count - $macro_clock_advance}]

  set moved 0
  foreach clock_net $macro_buffers {
    set late 0.0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        set late [expr {max($late, [late_arrival $iterm])}]
      }
    }
    set input [buffer_input $clock_net]
    set feed [$input getNet]
    set key [$clock_net getName]
    set next {}
    if {$late > $target + 8 && [dict exists $upstream [$feed getName]]} {
      set next [dict get $upstream [$feed getName]]
      lappend below($key) $feed
    } elseif {$late < $target - 25 && [info exists below($key)] && [llength $below($key)]} {
      set next [lindex $below($key) end]
      set below($key) [lrange $below($key) 0 end-1]
    }
    if {$next ne {} && $pass < $macro_clock_passes - 1} {
      $input disconnect
      $input connect $next
      incr moved
    }
  }
  puts [format "macro clock pass %d: target %.1f ps, %d buffers moved" $pass $target $moved]
}

# port budgets now count from the mean register arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# setup repair can leave a slow input behind its new buffers
repair_design

set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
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
