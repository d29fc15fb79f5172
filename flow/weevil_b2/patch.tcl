source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl

read_libraries
read_db $::env(PATCH_START)
set reports $::env(PATCH_OUT)
file mkdir $reports
set block [ord::get_db_block]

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

proc stop {message} {
  puts "PATCH STOP: $message"
  exit 1
}

# B1 as it stands; the edits name cells and nets without the escapes of the database
set before {}
set cells {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set cells [string map {\\ ""} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The edits connect and disconnect pins only. Any other word, a cell that B1 does not hold, or a
# new net without the B2 prefix stops the patch before anything is written.
set channel [open $::env(PATCH_EDITS)]
set number 0
set applied 0
foreach line [split [read $channel] \n] {
  incr number
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  lassign $words action cell pin net
  if {$action ni {connect disconnect} || [llength $words] != 4} {
    stop "line $number: '$line' is no connection edit, and B2 may add, remove, move, resize or swap no cell"
  }
  if {![dict exists $cells $cell]} {
    stop "line $number: cell $cell is not in the B1 layout"
  }
  set inst [dict get $cells $cell]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop "line $number: $cell has no pin $pin"
  }
  set target [expr {[dict exists $nets $net] ? [dict get $nets $net] : "NULL"}]

  # spares are dont_touch in B1 and stay so once wired
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$action eq "disconnect"} {
    if {[$term getNet] eq "NULL" || [$term getNet] ne $target} {
      stop "line $number: $cell/$pin is not on $net"
    }
    $term disconnect
  } else {
    if {[$term getNet] ne "NULL"} {
      stop "line $number: $cell/$pin is still on [[$term getNet] getName]"
    }
    if {$target eq "NULL"} {
      if {![string match ${new_net_prefix}* $net]} {
        stop "line $number: net $net is neither B1's nor a new ${new_net_prefix} net"
      }
      set target [odb::dbNet_create $block $net]
      $target setSigType SIGNAL
      dict set nets $net $target
    }
    $term connect $target
  }
  $inst setDoNotTouch $held
  incr applied
}
close $channel

# every B1 cell keeps its master, place and orientation, and none is added or removed
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    stop "cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    stop "cell $name changed from [dict get $before $name]"
  }
  incr count
}
if {$count != [dict size $before]} {
  stop "[expr {[dict size $before] - $count}] cells were removed"
}

# no input of a cell that the edits touched floats
set floating {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
    continue
  }
  foreach pin [concat [$net getITerms] ] {
    foreach term [[$pin getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
        lappend floating [[$term getInst] getName]/[[$term getMTerm] getName]
      }
    }
  }
}
foreach {name pins} $connections {
  foreach pin $pins {
    lassign [split $pin /] cell mterm
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
      set term [$inst findITerm $mterm]
      if {$term ne "NULL" && [$term isInputSignal] && [$term getNet] eq "NULL"} {
        lappend floating $pin
      }
    }
  }
}
set floating [lsort -unique $floating]
if {[llength $floating]} {
  stop "inputs left floating: $floating"
}

proc upper_layers {net} {
  global eco_top_layer
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set top [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  set layers {}
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getName]
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top} {
      lappend layers $layer
    }
  }
  lsort -unique $layers
}

# Changed nets: one that lost a pin, a new one and one that lies on M1 to M4 alone is routed again.
# One with wires above M4 may only gain a pin, and keeps its wires with a branch added.
set routed {}
set tapped {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $connections $name]} {
    lappend routed $name
    continue
  }
  set old [dict get $connections $name]
  if {$old eq $pins} {
    continue
  }
  set gone 0
  foreach pin $old {
    if {$pin ni $pins} {
      set gone 1
    }
  }
  set upper [upper_layers $net]
  if {$gone && [llength $upper]} {
    stop "net $name loses a pin but has B1 wires on $upper"
  } elseif {[llength $upper]} {
    lappend tapped $name
  } else {
    lappend routed $name
  }
}

set channel [open $reports/nets.txt w]
foreach name [lsort $routed] {
  puts $channel "routed $name"
}
foreach name [lsort $tapped] {
  puts $channel "tapped $name"
}
close $channel

set channel [open $reports/gained.txt w]
foreach name [lsort $tapped] {
  set pins {}
  foreach pin [net_pins [$block findNet $name]] {
    if {$pin ni [dict get $connections $name]} {
      lappend pins $pin
    }
  }
  puts $channel "$name $pins"
}
close $channel

set channel [open $reports/changes.txt w]
puts $channel "edits $applied"
puts $channel "cells [dict size $before] kept, 0 added, 0 removed, 0 moved, 0 resized"
puts $channel "nets routed again [llength $routed], tapped [llength $tapped]"
foreach name [lsort [concat $routed $tapped]] {
  set old [expr {[dict exists $connections $name] ? [dict get $connections $name] : {}}]
  puts $channel "net $name before {$old} after {[net_pins [$block findNet $name]]}"
}
close $channel

# the routed nets lose their wires here; the tapped ones keep theirs
set destroyed 0
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "edits $applied, nets routed again [llength $routed] ($destroyed wires removed), tapped [llength $tapped]"

write_db $reports/$design.odb
write_def $reports/$design.def
