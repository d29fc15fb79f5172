source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

set stage $::env(FAST_STAGE)
set from $::env(FAST_FROM)
set reports $::env(FLOW_BUILD)/$stage
file mkdir $reports

read_corner_libraries
read_db $from/$design.odb
set block [ord::get_db_block]

# The layout is extracted by sign-off's extractor from its DEF, and each corner reads the file.
proc read_extraction {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(FLOW_EXTRACT) > [file rootname $spef]_extract.log 2>@1
  foreach scene [dict keys $::timing_corners] {
    read_spef -corner $scene $spef
  }
}

# parasitics ahead of the constraints, because the port delays choose their reference pins from
# the clock arrivals on the routed wires
read_extraction $from/$design.def $reports/start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
# no pin swaps, rebuilt cones or copied registers: the logic stays B1's
set_opt_config -keep_logic 1 -copy_registers off
write_slack_report $reports/slack_before.txt

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  lsort $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The clock tree is every cell that drives a clock net, and every clock net. Both are dont_touch
# through the repair, so no cell of the tree changes size or Vt and no clock net gets a buffer.
# The registers that clock nets reach are locked in place, since a moved clock pin would need
# its clock net routed again.
set tree {}
set sinks {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      dict set tree [$inst getName] $inst
    } else {
      dict set sinks [$inst getName] $inst
    }
  }
}
foreach name [dict keys $tree] {
  dict unset sinks $name
}
foreach net $clock_nets {
  set_dont_touch [$net getName]
}
foreach {name inst} $tree {
  set_dont_touch $name
}

# spare modules stay where B1 placed them, untouched
set spares {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spares $inst
    set_dont_touch [$inst getName]
  }
}
puts "fast: [dict size $tree] clock-tree cells, [dict size $sinks] clocked cells, [llength $clock_nets] clock nets, [llength $spares] spare cells held"

set repair_options {-skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_remap}
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}
set steps {}
proc note_step {name} {
  global steps
  lappend steps [format "%-28s setup %9.2f ps, hold %9.2f ps" $name [worst_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
note_step start

# Vt swaps by path, worst first: every cell on the worst path of each endpoint that misses the
# margin, its capturing register too, goes one Vt faster, RVT to LVT first. Only then do the
# paths that still miss take SLVT. The tool's own Vt pass works the single worst path and ends
# when that one cannot gain, while the eight lanes' adder trees fail alike (first trial: 97
# cells swapped with 573 ends failing), so the swaps are chosen here and the tool sizes and
# buffers after them.
set spare_names {}
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
proc failing_cells {margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [sta::time_ui_sta $margin] -sort_by_slack] {
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}
proc swap_failing {from to margin} {
  global tree spare_names
  set swapped 0
  # the scan flops' own Vt variants stand under dont_use, which bars new flops, not swaps
  foreach {name inst} [failing_cells $margin] {
    if {[dict exists $tree $name] || [dict exists $spare_names $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || $vt ne $from} {
      continue
    }
    if {![llength [get_lib_cells -quiet */${stem}$to]]} {
      continue
    }
    if {![replace_cell [sta::db_inst_to_sta $inst] ${stem}$to]} {
      error "fast: cannot swap $name from $master to ${stem}$to"
    }
    incr swapped
  }
  return $swapped
}
proc slvt_share {} {
  global block
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {double($slvt) / $all}
}

global_route -start_incremental
foreach {from to label} {R L "Vt swaps to LVT" L SL "Vt swaps to SLVT"} {
  set total 0
  for {set pass 1} {$pass <= 4 && [worst_setup] < $eco_setup_margin} {incr pass} {
    set count [swap_failing $from $to $eco_setup_margin]
    incr total $count
    if {!$count} {
      break
    }
  }
  note_step "$label ($total)"
}
if {[slvt_share] > $fast_slvt_share} {
  error "fast: SLVT share [format %.3f [slvt_share]] over the planned [format %.2f $fast_slvt_share]"
}

# sizing and buffering leave the registers as they are, since a register that changes its
# footprint would move its clock pin
foreach {name inst} $sinks {
  set_dont_touch $name
}
if {[worst_setup] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup {*}$repair_options
  note_step "sizing"
}
if {[worst_setup] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer {*}$repair_options
  note_step "buffering"
}
# hold by buffering, at SS and FF, with A0's margin
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  note_step "hold buffering"
}
foreach {name inst} $sinks {
  unset_dont_touch $name
}

# the changes by kind; a Vt swap keeps the cell's footprint and pins
proc vt_family {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} family
  return $family
}
set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  set old [lindex [dict get $before $name] 0]
  set new [[$inst getMaster] getName]
  if {$new eq $old} {
    continue
  }
  if {[vt_family $new] eq [vt_family $old]} {
    lappend swapped $name
  } else {
    lappend resized $name
  }
}
set removed [lmap name [dict keys $before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
foreach name [concat [dict keys $tree] [lmap inst $spares {$inst getName}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    error "fast: the repair changed the held cell $name"
  }
}

# Only added and resized cells may move in legalization; every other cell is locked, the clock
# tree and the spares among them.
set free {}
foreach name [concat $added $resized] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getLocation]
  }
}
detailed_placement
set shifted 0
foreach {inst location} $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    incr shifted
  }
}
if {$shifted} {
  error "fast: legalization moved $shifted locked cells"
}
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}
check_placement -verbose

set moved {}
set standard 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard
  }
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    lappend moved $name
  }
}
if {[llength $moved] > $fast_move_limit * $standard} {
  error "fast: [llength $moved] of $standard standard cells moved, over the limit of [expr {100 * $fast_move_limit}]%"
}

# nets whose pins changed, moved or changed shape lose their wires and are routed again. The
# router may still move wires of other nets to make way, and the comparison with B1 counts them.
set touched {}
foreach name [concat $added $resized $moved] {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set touched [[$pin getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "fast: the repair changed clock net $name"
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set markers 0
if {[llength $rerouted]} {
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set channel [open $reports/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
} else {
  global_route -end_incremental
}
save_stage $stage

set channel [open $reports/changes.txt w]
puts $channel "setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps"
puts $channel "cells Vt-swapped [llength $swapped]"
puts $channel "cells resized [llength $resized]"
puts $channel "cells added [llength $added]"
puts $channel "cells removed [llength $removed]"
puts $channel "cells moved [llength $moved] of $standard standard cells"
puts $channel "nets rerouted [llength $rerouted]"
puts $channel "router markers $markers"
foreach line $steps {
  puts $channel "step $line"
}
foreach {kind names} [list swapped $swapped resized $resized added $added moved $moved] {
  foreach name $names {
    set old -
    if {[dict exists $before $name]} {
      set old [lindex [dict get $before $name] 0]
    }
    puts $channel "$kind $name $old [[[$block findInst $name] getMaster] getName]"
  }
}
foreach name $removed {
  puts $channel "removed $name [lindex [dict get $before $name] 0]"
}
close $channel

if {[llength $rerouted] || [llength $swapped]} {
  read_extraction $reports/$design.def $reports/$design.spef
}
write_slack_report $reports/slack_after.txt \
  "Vt swaps [llength $swapped], resized [llength $resized], added [llength $added], moved [llength $moved], nets rerouted [llength $rerouted]"
if {$markers} {
  error "fast: the route left $markers markers, listed in $reports/route_drc.rpt"
}
