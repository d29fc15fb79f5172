source $::env(FLOW_SETUP)
source [file dirname [info script]]/../flow/lib/common.tcl

# limits come from the settings unless the environment gives one
proc limit {name setting} {
  set value $setting
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  }
  if {![string is double -strict $value] || $value < 0} {
    error "clock_report: $name must be a number of ps, 0 or more, not '$value'"
  }
  return $value
}
set skew_limit [limit CLOCK_SKEW_LIMIT $clock_skew_limit]
set macro_limit [limit MACRO_OFFSET_LIMIT $macro_offset_limit]

set corner $::env(CLOCK_CORNER)
if {$corner ni [dict values $timing_corners]} {
  error "clock_report: CLOCK_CORNER must be one of [dict values $timing_corners], not '$corner'"
}
read_libraries
read_def $::env(FLOW_BUILD)/cts/$design.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival of the rising edge, midway between early and late so that derates cancel
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc statistics {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

set row "%-11s %-11s %6s %8s %8s %8s %8s"
set lines [list "corner $corner, rising-edge arrival in ps, midway between early and late" ""]
lappend lines [format $row clock sinks count min mean max skew]
set checks {}
foreach clock {core_clk fabric_clk} {
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
      lappend flops [arrival $pin]
    }
  }
  set macros {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macros [arrival $pin]
      }
    }
  }

  foreach sinks {flops macros} label {flops {macro pins}} {
    set figures [statistics [set $sinks]]
    set cells [lmap value $figures {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]
    lappend lines [format $row $clock $label [lindex $figures 0] {*}[lrange $cells 1 end]]
  }

  lassign [statistics $flops] count low mean high skew
  lappend checks [list "$clock flop skew" [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}]]
  # macro clocks are meant to lead the flops by a share of their insertion delay, so the offset is taken from that point
  if {[llength $macros]} {
    set aim [expr {(1.0 - $macro_clock_lead) * $mean}]
    set offset [tcl::mathfunc::max {*}[lmap value $macros {expr {abs($value - $aim)}}]]
    set early [expr {[tcl::mathfunc::min {*}$macros] - $aim}]
    set late [expr {[tcl::mathfunc::max {*}$macros] - $aim}]
    lappend checks [list "$clock macro pins from [format %.2f [expr {1.0 - $macro_clock_lead}]] x flop mean" \
      [format "%+.1f to %+.1f" $early $late] $macro_limit [expr {$offset <= $macro_limit}]]
  }
}

lappend lines "" [format "%-36s %16s %8s" check value limit]
set failed 0
foreach check $checks {
  lassign $check name value bound passed
  lappend lines [format "%-4s %-31s %16s %8s" [expr {$passed ? "ok" : "FAIL"}] $name $value $bound]
  if {!$passed} {
    incr failed
  }
}
lappend lines "" [expr {$failed ? "FAIL" : "PASS"}]

set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  error "clock_report: $failed check(s) failed at $corner"
}
