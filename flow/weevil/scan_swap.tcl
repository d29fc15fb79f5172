# synchronizers and the reset unit keep their plain flops
set unscanned {}
set channel [open $::env(FLOW_BUILD)/synth/unscanned.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend unscanned "[string trim $line]."
  }
}
close $channel

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set skip 0
  foreach prefix $unscanned {
    if {[string first $prefix $plain] == 0} {
      set skip 1
      break
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  # the scan twin has the same CLK, D and QN, so the flop is rebuilt in place under its own name
  set scan_master [[ord::get_db] findMaster ${scan_master_prefix}x${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept left plain"
