set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the chains as stitched at placement, each from the net behind its scan_in buffer to the pin before scan_out
proc chain_ends {index} {
  set block [ord::get_db_block]
  set tail [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set port_buffer [$tail getInst]
  set tail_load ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set tail_load $iterm
    }
  }
  set head ""
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  if {$tail_load eq "" || $head eq ""} {
    error "chain $index: no port buffer at scan_in or scan_out"
  }
  set last [driver_of [$tail_load getNet]]
  while {$last ne "" && ![string match SDFH* [[[$last getInst] getMaster] getName]]} {
    set last [driver_of [[[$last getInst] findITerm A] getNet]]
  }
  if {$last eq ""} {
    error "chain $index: no flop before scan_out"
  }
  list $head $tail_load [[[$last getInst] findITerm CLK] getNet]
}

proc leaf_domain {net} {
  set driver [driver_of $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
  }
  return ""
}

# flops by clock leaf: the net on their clock pin
set leaves [dict create]
set leaf_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match "${scan_master_prefix}x*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![dict exists $leaf_clock $name]} {
    set port [leaf_domain $clock_net]
    if {$port eq ""} {
      error "no clock port behind [$inst getName]"
    }
    dict set leaf_clock $name $port
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# old chains come apart, and the repeaters that only served them go
set ends {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend ends [chain_ends $index]
}
foreach {leaf members} $leaves {
  foreach member $members {
    [[lindex $member 2] findITerm SI] disconnect
  }
}
foreach end $ends {
  [lindex $end 1] disconnect
}
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && ([llength [$input getBTerms]] || [$input isDoNotTouch])} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# leaves in strips of equal flop count by x, each strip run north on its west half and south on its east
# half, so that a chain crosses from one leaf to the next only once per leaf
proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

set chains {}
set clocks [lsort -unique [dict values $leaf_clock]]
set counts [dict create]
foreach {leaf port} $leaf_clock {
  dict incr counts $port [llength [dict get $leaves $leaf]]
}
set largest [lindex $clocks 0]
foreach clock $clocks {
  if {[dict get $counts $clock] > [dict get $counts $largest]} {
    set largest $clock
  }
}
set others 0
foreach clock $clocks {
  set share($clock) [expr {max(1, int(ceil([dict get $counts $clock] / double($scan_chain_limit))))}]
  if {$clock ne $largest} {
    incr others $share($clock)
  }
}
set share($largest) [expr {$scan_chains - $others}]

foreach clock $clocks {
  set groups {}
  foreach {leaf port} $leaf_clock {
    if {$port eq $clock} {
      set members [dict get $leaves $leaf]
      lappend groups [list {*}[centroid $members] $members]
    }
  }
  set groups [lsort -real -index 0 $groups]
  set total [dict get $counts $clock]
  set strip 0
  set taken 0
  set strips [dict create]
  foreach group $groups {
    set size [llength [lindex $group 2]]
    if {$taken + $size / 2.0 > ($strip + 1) * $total / double($share($clock)) && $strip < $share($clock) - 1} {
      incr strip
    }
    dict lappend strips $strip $group
    incr taken $size
  }
  for {set strip 0} {$strip < $share($clock)} {incr strip} {
    if {![dict exists $strips $strip]} {
      error "clock $clock: strip $strip has no leaves"
    }
    set part [dict get $strips $strip]
    set half [expr {[llength $part] / 2}]
    set up [lsort -real -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $part $half end]]
    set order {}
    foreach group $up {
      lappend order {*}[lmap member [lsort -real -index 1 [lindex $group 2]] {lindex $member 2}]
    }
    foreach group $down {
      lappend order {*}[lmap member [lsort -real -decreasing -index 1 [lindex $group 2]] {lindex $member 2}]
    }
    set centre [lindex [centroid [lmap group $part {lrange $group 0 1}]] 0]
    lappend chains [list $clock $centre $order]
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains for $scan_chains scan ports"
}
set chains [lsort -real -index 1 $chains]

proc output_net {inst pin} {
  set block [$inst getBlock]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# chains keep their ports, so each takes the port pair nearest its strip as at placement
file mkdir $::env(FLOW_BUILD)/cts
set report [open $::env(FLOW_BUILD)/cts/scan_chains.txt w]
puts $report "chain clock flops inversions"
set crossings 0
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [lindex $chains $index] clock centre order
  lassign [lindex $ends $index] source tail_load old_leaf
  if {[llength $order] > $scan_chain_limit} {
    error "chain $index has [llength $order] flops"
  }
  if {[leaf_domain $old_leaf] ne $clock} {
    error "chain $index: clock $clock at the port pair of a [leaf_domain $old_leaf] chain"
  }
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [output_net $inst QN]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $previous ne $leaf} {
      incr crossings
    }
    set previous $leaf
  }
  $tail_load connect $source
  puts $report [format "%d %s %d %d" $index $clock [llength $order] [llength $order]]
  set position 0
  foreach inst $order {
    puts $report [format "  %d %s %d" $position [$inst getName] [expr {$position % 2}]]
    incr position
  }
}
close $report
puts "scan chains restitched by clock leaf: [dict size $leaves] leaves, $crossings steps between leaves, $removed repeaters removed"
