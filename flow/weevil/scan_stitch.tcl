set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a flop's clock is the port found back through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match "${scan_master_prefix}x*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}

# chains per clock, in proportion to its flops
set clocks [lsort -unique [lmap flop $flops {lindex $flop 0}]]
foreach clock $clocks {
  set members($clock) [lsearch -all -inline -index 0 $flops $clock]
  set share($clock) [expr {max(1, int(ceil([llength $members($clock)] / double($scan_chain_limit))))}]
}
set largest [lindex $clocks 0]
foreach clock $clocks {
  if {[llength $members($clock)] > [llength $members($largest)]} {
    set largest $clock
  }
}
set others 0
foreach clock $clocks {
  if {$clock ne $largest} {
    incr others $share($clock)
  }
}
set share($largest) [expr {$scan_chains - $others}]

# each clock's flops are cut into vertical strips of equal count; a chain runs north
# along the west half of its strip and back south along the east half, so both ends are near the south pins
set chains {}
foreach clock $clocks {
  set sorted [lsort -real -index 1 $members($clock)]
  set count [llength $sorted]
  for {set strip 0} {$strip < $share($clock)} {incr strip} {
    set first [expr {$strip * $count / $share($clock)}]
    set last [expr {($strip + 1) * $count / $share($clock) - 1}]
    set part [lrange $sorted $first $last]
    set half [expr {[llength $part] / 2}]
    set up [lsort -real -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $part $half end]]
    set order [concat $up $down]
    set centre [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $order {lindex $flop 1}]] / max(1, [llength $order])}]
    lappend chains [list $clock $centre [lmap flop $order {lindex $flop 3}]]
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains for $scan_chains scan ports"
}

# the pairs of scan pins lie west to east in index order, so chains take them by the x of their strip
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

set report [open $::env(FLOW_BUILD)/place/scan_chains.txt w]
puts $report "chain clock flops inversions"
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [lindex $chains $index] clock centre order
  if {[llength $order] > $scan_chain_limit} {
    error "chain $index has [llength $order] flops"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [output_net $inst QN]
  }

  # the output port was tied low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $source

  # every SDFH stage inverts, so scan_out shows scan_in inverted once for each flop
  puts $report [format "%d %s %d %d" $index $clock [llength $order] [llength $order]]
  set position 0
  foreach inst $order {
    puts $report [format "  %d %s %d" $position [$inst getName] [expr {$position % 2}]]
    incr position
  }
}
close $report
puts "scan chains: [llength $chains], longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 2]}]] flops"
