source $::env(FLOW_SETUP)
source [file dirname [info script]]/../flow/lib/common.tcl
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

foreach name {SKEW_DB SKEW_CORNER SKEW_OUT FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "skew_survey: $name must be set"
  }
}
set tag $::env(SKEW_CORNER)
if {$tag ni [dict values $timing_corners]} {
  error "skew_survey: SKEW_CORNER must be one of [dict values $timing_corners], not '$tag'"
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set worst_count [expr {[info exists ::env(SKEW_WORST)] && $::env(SKEW_WORST) ne "" ? $::env(SKEW_WORST) : 20}]
set out $::env(SKEW_OUT)
file mkdir $out
set timing_corners [dict create $tag $tag]

read_corner_libraries
if {[file extension $::env(SKEW_DB)] eq ".def"} {
  read_def $::env(SKEW_DB)
} else {
  read_db $::env(SKEW_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed layouts read sign-off's extraction ahead of the constraints, since the port delays take
# their reference pins from the clock arrivals. A layout without a SPEF is priced as the clock-tree
# stage prices it, from the placement with clock wires on the tree's layer, and the constraints
# are read again once those wires are priced.
if {$spef ne ""} {
  read_spef -corner $tag $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "skew_survey: cannot read report_parasitic_annotation"
  }
  set wires "sign-off extraction $spef, drivers without parasitics $unannotated"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $out/estimate_$tag.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set wires "estimated from the placement, clock wires on $clock_wire_layer"
}

# arrival of the rising edge, midway between early and late so that derates cancel
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  format "%.2f\t%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc wire_capacitance {net} {
  with_output_to_variable text {report_net -digits 4 $net}
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> value]} {
    error "skew_survey: no wire capacitance for net $net"
  }
  return $value
}

set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [[[sta::sta_to_db_pin $pin] getInst] getId] 1
}

# Tree cells and sinks, walked from each clock port. A cell that is neither a register nor a
# macro passes the clock on from each of its outputs.
set cells_file [open $out/tree_$tag.tsv w]
puts $cells_file [join {cell master x y level parent input_arrival output_arrival input_slew net fanout wire_cap} \t]
set sinks_file [open $out/sinks_$tag.tsv w]
puts $sinks_file [join {sink kind clock x y level parent net arrival late early slew} \t]

proc walk {clock net parent level} {
  global registers macro_masters cells_file sinks_file
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [sta::db_to_sta_pin $iterm]
    if {$master in $macro_masters || [dict exists $registers [$inst getId]]} {
      set kind [expr {$master in $macro_masters ? "macro" : "flop"}]
      puts $sinks_file [join [list [get_full_name $pin] $kind $clock [location $inst] $level $parent [$net getName] \
        [format %.3f [arrival $pin]] [format %.3f [get_property $pin arrival_max_rise]] \
        [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin slew_max_rise]]] \t]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      set loads 0
      foreach load [$next getITerms] {
        incr loads [$load isInputSignal]
      }
      puts $cells_file [join [list [$inst getName] $master [location $inst] $level $parent \
        [format %.3f [arrival $pin]] [format %.3f [arrival [sta::db_to_sta_pin $output]]] \
        [format %.3f [get_property $pin slew_max_rise]] [$next getName] $loads [wire_capacitance [$next getName]]] \t]
      walk $clock $next [$inst getName] [expr {$level + 1}]
    }
  }
}

foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "skew_survey: no net on clock port $clock"
  }
  walk $clock [$port getNet] $clock 1
}
close $cells_file
close $sinks_file

# flop spread of each clock, in the lines of the timing surveys
set lines [list "layout $::env(SKEW_DB)" "mode [file rootname [file tail $::env(FLOW_SDC)]], corner $tag, wires $wires" \
  "period of core_clk [get_property [get_clocks core_clk] period] ps"]
foreach clock {core_clk fabric_clk} {
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
      lappend flops [arrival $pin]
    }
  }
  if {![llength $flops]} {
    error "skew_survey: no flops on $clock"
  }
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  lappend lines [format "clock %s flops %d min %.2f mean %.2f max %.2f skew %.2f" $clock [llength $flops] $low $mean $high [expr {$high - $low}]]
}

# Clock terms of a setup path: the late launch latency, the early capture latency and the
# pessimism given back on their common branch, all in ps.
proc clock_pin {name} {
  set cell [get_cells -quiet [string map {\\ {}} $name]]
  if {![llength $cell]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc path_terms {path} {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set launch_pin ""
  if {![[$path startpoint] is_top_level_port]} {
    set launch_pin [clock_pin [get_full_name [[$path startpoint] instance]]]
  }
  set launch [expr {$launch_pin eq "" ? "port" : [format %.3f [get_property $launch_pin arrival_max_rise]]}]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set crpr [sta::time_sta_ui [$path check_crpr]]
  set term [expr {$launch eq "port" ? "-" : [format %.3f [expr {$capture - $launch + $crpr}]]}]
  list $start $end [format %.3f [sta::time_sta_ui [$path slack]]] $launch [format %.3f $capture] [format %.3f $crpr] $term
}

set header [join {start end slack launch capture crpr term} \t]
set paths_file [open $out/paths_$tag.tsv w]
puts $paths_file $header
set worst [find_timing_paths -path_group core_clk -path_delay max -group_path_count $worst_count -endpoint_path_count 1]
foreach path $worst {
  puts $paths_file [join [path_terms $path] \t]
}
close $paths_file
lappend lines "worst setup endpoints of core_clk: [llength $worst], worst slack [format %.2f [sta::time_sta_ui [[lindex $worst 0] slack]]] ps"

# the same terms for start and end pairs that another layout lists, as found here
if {[info exists ::env(SKEW_PAIRS)] && $::env(SKEW_PAIRS) ne ""} {
  set pairs_in [open $::env(SKEW_PAIRS)]
  gets $pairs_in
  set pairs_file [open $out/pairs_$tag.tsv w]
  puts $pairs_file $header
  set found 0
  set listed 0
  while {[gets $pairs_in line] >= 0} {
    lassign [split $line \t] start end
    incr listed
    set plain [string map {\\ {}} $start]
    set slash [string last / $plain]
    if {$slash < 0} {
      set from [get_ports -quiet $plain]
    } else {
      set from [get_cells -quiet [string range $plain 0 [expr {$slash - 1}]]]
    }
    set to_pin [get_pins -quiet [string map {\\ {}} $end]]
    if {![llength $from] || ![llength $to_pin]} {
      puts $pairs_file [join [list $start $end missing - - - -] \t]
      continue
    }
    set paths [find_timing_paths -from $from -to $to_pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts $pairs_file [join [list $start $end unconstrained - - - -] \t]
      continue
    }
    puts $pairs_file [join [path_terms [lindex $paths 0]] \t]
    incr found
  }
  close $pairs_in
  close $pairs_file
  lappend lines "listed paths found here: $found of $listed"
}

set channel [open $out/survey_$tag.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
