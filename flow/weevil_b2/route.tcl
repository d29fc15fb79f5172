source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

# A scratch copy of the patched layout, in which every net that keeps its wires is held as special
# wiring. The router then sees those wires as fixed shapes and routes the changed nets alone.
read_libraries
read_db $::env(ROUTE_PATCH)/$design.odb
set reports $::env(ROUTE_OUT)
file mkdir $reports
set block [ord::get_db_block]

set routed {}
set tapped {}
set channel [open $::env(ROUTE_PATCH)/nets.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend [lindex $line 0] [lindex $line 1]
  }
}
close $channel
set gained {}
set channel [open $::env(ROUTE_PATCH)/gained.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] >= 2} {
    dict set gained [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel

proc shapes_of {wire} {
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  set shapes {}
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      lappend shapes [list via [$shape getTechVia] $x $y]
    } else {
      lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc hold {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# Each tapped net keeps its wires. Its new pins go to a branch net, which ends on a pin laid over
# the net's own wire nearest to them; that piece of wire is left out of the held shapes, so the
# router can reach it.
set low_layers {M2 M3 M4}

# The pin stops short of the vias at the wire's ends, which stay held, so that the two do not
# touch in the scratch copy.
set anchor_trim 150
set branches {}
set index 0
foreach name $tapped {
  set net [$block findNet $name]
  set pins [dict get $gained $name]
  set sum_x 0
  set sum_y 0
  set branch [odb::dbNet_create $block b2_branch_$index]
  $branch setSigType SIGNAL
  foreach pin $pins {
    lassign [split $pin /] cell mterm
    set inst [$block findInst $cell]
    $inst setDoNotTouch 0
    set term [$inst findITerm $mterm]
    set box [$term getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    $term disconnect
    $term connect $branch
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set shapes [shapes_of [$net getWire]]
  set best {}
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "wire" || [$layer getName] ni $low_layers || max($x2 - $x1, $y2 - $y1) < 3 * $anchor_trim} {
      continue
    }
    set dx [expr {$centre_x < $x1 ? $x1 - $centre_x : ($centre_x > $x2 ? $centre_x - $x2 : 0)}]
    set dy [expr {$centre_y < $y1 ? $y1 - $centre_y : ($centre_y > $y2 ? $centre_y - $y2 : 0)}]
    if {![llength $best] || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $shape]
    }
  }
  if {![llength $best]} {
    error "route: tapped net $name has no wire on [join $low_layers {, }] to branch from"
  }
  set anchor [lindex $best 1]
  lassign $anchor kind layer x1 y1 x2 y2
  set whole [list $x1 $y1 $x2 $y2]
  if {$x2 - $x1 > $y2 - $y1} {
    set x1 [expr {$x1 + $anchor_trim}]
    set x2 [expr {$x2 - $anchor_trim}]
  } else {
    set y1 [expr {$y1 + $anchor_trim}]
    set y2 [expr {$y2 - $anchor_trim}]
  }
  set term [odb::dbBTerm_create $branch b2_anchor_$index]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  hold $net [lsearch -all -inline -exact -not $shapes $anchor]
  lappend branches [list $name b2_branch_$index [$layer getName] {*}$whole [lindex $best 0]]
  incr index
}

# every other net with wires is held, and one without is left alone
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed || [string match b2_branch_* [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    continue
  }
  hold $net [shapes_of [$net getWire]]
  incr held
}
puts "held nets $held, branches [llength $branches], nets to route [llength $routed]"

set channel [open $reports/branches.txt w]
foreach branch $branches {
  puts $channel $branch
}
close $channel

# the changed nets on M2 to M4, with the pins on M1
set_routing_layers -signal $min_signal_layer-$eco_top_layer
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $eco_top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
write_def $reports/scratch.def

# markers of the scratch copy, for the record; the final stage checks the spliced layout
set markers 0
set channel [open $reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
set channel [open $reports/summary.txt w]
puts $channel "held nets $held, branches [llength $branches], nets routed [llength $routed], scratch markers $markers"
close $channel
