source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(FLOW_BUILD)/eco/$design.odb
set reports $::env(FLOW_BUILD)/final
file mkdir $reports
set block [ord::get_db_block]

# fill
filler_placement $fill_masters
global_connect
check_placement -verbose

# signal nets with pins on more than one cell or port and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set channel [open $reports/unrouted.txt w]
puts $channel "unrouted nets [llength $unrouted]"
foreach name $unrouted {
  puts $channel $name
}
close $channel
detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1

save_stage final
write_verilog $reports/$design.v
check_antennas -report_file $reports/antenna.txt
report_design_area > $reports/area.txt

# scan chains as routed, each from its scan_in through every flop to its scan_out, with the parity
# of the inversions ahead of each flop's scan input and the inversions of the whole chain
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc inverting {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan inputs and scan_out ports that a net reaches through repeaters alone
proc scan_loads {net inversions} {
  global scan_master_prefix
  set found {}
  set frontier [list [list $net $inversions]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ${scan_master_prefix}* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[repeater $inst] && [output_of $inst] ne "NULL"} {
        lappend frontier [list [output_of $inst] [expr {$inversions + [inverting $inst]}]]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
            set input $pin
          }
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set channel [open $reports/scan_chains.txt w]
puts $channel "chain clock flops inversions"
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set loads [scan_loads [$port getNet] 0]
  set order {}
  set clocks {}
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    lassign [lindex $loads 0] kind inst inversions
    lappend order [list $inst [expr {$inversions % 2}]]
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set loads [scan_loads [[$inst findITerm QN] getNet] [expr {$inversions + 1}]]
    if {[llength $order] > $scan_chain_limit} {
      break
    }
  }
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index: after [llength $order] flops the chain reaches [llength $loads] scan inputs or ports"
    continue
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index: clocks [dict keys $clocks]"
    continue
  }
  puts $channel [format "%d %s %d %d" $index [lindex [dict keys $clocks] 0] [llength $order] [lindex $loads 0 2]]
  set position 0
  foreach step $order {
    puts $channel [format "  %d %s %d" $position [[lindex $step 0] getName] [lindex $step 1]]
    incr position
  }
}
close $channel
if {[llength $chain_faults]} {
  error "final: [join $chain_faults {; }]"
}
