source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

# margins in ps, which the environment may raise for a trial
foreach {name variable} {ECO_SETUP_MARGIN eco_setup_margin ECO_HOLD_MARGIN eco_hold_margin} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
  if {![string is double -strict [set $variable]]} {
    error "eco: $name must be a number of ps, not '[set $variable]'"
  }
}

read_corner_libraries
read_db $::env(FLOW_BUILD)/route/$design.odb
set reports $::env(FLOW_BUILD)/eco
file mkdir $reports
set block [ord::get_db_block]

# The router's own extraction reads setup at SS tens of ps worse than sign-off, so the routed
# layout is extracted by sign-off's extractor from its DEF, and each corner reads the same file.
proc read_extraction {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(FLOW_EXTRACT) > [file rootname $spef]_extract.log 2>@1
  foreach scene [dict keys $::timing_corners] {
    read_spef -corner $scene $spef
  }
}

# parasitics ahead of the constraints, because the port delays choose their reference pins
# from the clock arrivals on the routed wires
read_extraction $::env(FLOW_BUILD)/route/$design.def $reports/route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
write_slack_report $reports/slack_before.txt

# cells and connections before repair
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

# Hold repair may shift a neighbour by a site to make room, so the cells on clock nets are locked
# through repair and every clock net stays as routed.
set clocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clocked $inst
    }
  }
}

# buffering, sizing and Vt swaps only, and nothing on the clock tree. Each repair runs only where
# its margin is missed, so a layout that meets both margins is left as it is.
global_route -start_incremental
repair_design
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,buffer,vt_swap -skip_last_gasp
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
}
foreach inst $clocked {
  $inst setPlacementStatus PLACED
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend resized $name
  }
}
set removed [llength [lmap name [dict keys $before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]

set moved {}
set moved_resized 0
set rerouted {}
set markers 0
if {[llength $added] || [llength $resized] || $removed} {
  # only new and resized cells may move in legalization
  set changed {}
  foreach name [concat $added $resized] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    error "eco: legalization moved $shifted locked cells"
  }
  check_placement -verbose

  set touched {}
  set moved_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
      lappend moved $name
      incr moved_resized [dict exists $changed $name]
    }
  }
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

  # wires of nets whose pins changed or moved go, and those nets are routed again
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the repair changed clock net $name"
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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
  save_stage eco
} else {
  # nothing changed, so the routed database goes on as it is, without the router's grid state
  global_route -end_incremental
  foreach suffix {odb def} {
    file copy -force $::env(FLOW_BUILD)/route/$design.$suffix $reports/$design.$suffix
  }
}

set channel [open $reports/changes.txt w]
puts $channel "setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps"
puts $channel "cells added [llength $added]"
puts $channel "cells resized [llength $resized]"
puts $channel "cells removed $removed"
puts $channel "cells moved [llength $moved], $moved_resized of them resized"
puts $channel "nets rerouted [llength $rerouted]"
puts $channel "router markers $markers"
foreach {kind names} [list added $added resized $resized moved $moved] {
  foreach name $names {
    puts $channel "$kind $name [[[$block findInst $name] getMaster] getName]"
  }
}
close $channel

if {[llength $rerouted]} {
  read_extraction $reports/$design.def $reports/$design.spef
}
write_slack_report $reports/slack_after.txt "cells added [llength $added], resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"
if {$markers} {
  error "eco: the route left $markers markers, listed in $reports/route_drc.rpt"
}
