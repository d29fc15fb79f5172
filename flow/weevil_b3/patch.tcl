source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(PATCH_START)
set reports $::env(FLOW_BUILD)/patch

# B2's database was read back from DEF, which keeps no supply connection rules, so new cells and
# fill would be left off the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
file mkdir $reports
set block [ord::get_db_block]

# the edits rename some kept cells, so every record of the start is kept under the new names
set renamed {}
set channel [open $::env(PATCH_PLAN)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "renamed"} {
    dict set renamed [lindex $line 1] [lindex $line 2]
  }
}
close $channel

# names as the database stores them, with escaped brackets
proc kept_name {name} {
  set key [string map {\\ {}} $name]
  if {[dict exists $::renamed $key]} {
    return [string map {[ \\[ ] \\]} [dict get $::renamed $key]]
  }
  return $name
}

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

# fill goes until the final stage, so that new cells can take free sites
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [kept_name [$inst getName]] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  set pins {}
  foreach pin [net_pins $net] {
    lassign [split $pin /] name terminal
    lappend pins [expr {$terminal eq "" ? $name : "[kept_name $name]/$terminal"}]
  }
  dict set connections [$net getName] [lsort $pins]
}
set pin_nets {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set pin_nets [kept_name [$inst getName]]/[[$pin getMTerm] getName] [[$pin getNet] getName]
    }
  }
}

# every B2 cell is locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [kept_name [$inst getName]]
  }
}

source $::env(PATCH_EDITS)

# nets that the sweep left without pins
set emptied {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "patch: [llength $moved] B2 cells changed: [lrange $moved 0 9]"
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set reconnected {}
dict for {pin net} $pin_nets {
  lassign [split $pin /] name terminal
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set now [[$inst findITerm $terminal] getNet]
  set now [expr {$now eq "NULL" ? "none" : [$now getName]}]
  if {$now ne $net} {
    lappend reconnected [list $pin $net $now]
  }
}

# nets whose pins changed, new nets included, are routed again. A clock net may only gain the
# clock pins of new registers.
set reroute {}
set clock_changes {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [net_pins $net]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    if {[$net getSigType] eq "CLOCK"} {
      set old [expr {[dict exists $connections $name] ? [dict get $connections $name] : {}}]
      foreach pin $old {
        if {$pin ni $pins} {
          error "patch: clock net $name lost $pin"
        }
      }
      foreach pin $pins {
        if {$pin ni $old && ![dict exists $before [lindex [split $pin /] 0]] && [lindex [split $pin /] 1] eq "CLK"} {
          lappend clock_changes [list $name $pin]
        } elseif {$pin ni $old} {
          error "patch: clock net $name gained $pin, which is not a new register's clock"
        }
      }
    }
    if {[llength $pins] > 1} {
      lappend reroute $name
    }
  }
}
set channel [open $reports/reroute.txt w]
foreach name [lsort $reroute] {
  puts $channel "net $name"
}
close $channel

set channel [open $reports/changes.txt w]
puts $channel "cells added [llength $added]"
puts $channel "cells removed [llength $removed]"
puts $channel "cells renamed [dict size $renamed]"
puts $channel "nets to route again [llength $reroute]"
puts $channel "nets removed [llength $emptied]"
foreach item $clock_changes {
  puts $channel "clock sink [join $item { }]"
}
dict for {old new} $renamed {
  puts $channel "renamed $old $new"
}
foreach item [lsort -index 0 $reconnected] {
  puts $channel "reconnected [join $item { }]"
}
foreach name [lsort $added] {
  set inst [$block findInst $name]
  puts $channel "added $name [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $channel "removed $name [lindex [dict get $before $name] 0]"
}
close $channel
save_stage patch
