source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

load_stage floorplan
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# a first spread by wire length gives the flops the places that the chains follow
global_placement -density $place_density
file mkdir $::env(FLOW_BUILD)/place
source $flow_dir/scan_stitch.tcl

# each scan port takes the clock of its chain only once the chain exists
read_sdc $::env(FLOW_SDC)

global_placement -incremental -density $place_density -timing_driven -routability_driven

# drop the light pin channels before repair and legalization, which may fill them. The blockages
# over the B0 strip stay to the end of routing.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] == $pin_channel_density} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
buffer_ports

# Sign-off wants a buffer between every port and its logic, and timing repair removed the one on
# llr_valid after the clock tree (run 08b), so the nets between ports and their buffers are kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk fabric_clk}} {
    $net setDoNotTouch 1
  }
}

# Mask pins tied high share a tie cell in groups along the pin edge. Repair would give each of the
# 1,600 pins a tie of its own in the pin channels, where hold buffers go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups 0
set ties [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match TIEHI* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
foreach inst $ties {
  set tie_master [$inst getMaster]
  set pins_by_macro [dict create]
  foreach iterm [[[$inst findITerm H] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in $macro_masters} {
      lassign [$iterm getAvgXY] found x y
      dict lappend pins_by_macro [$load getName] [list $y $x $iterm]
    }
  }
  dict for {macro pins} $pins_by_macro {
    set box [[$block findInst $macro] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group_size} {
      set group [lrange $pins $first [expr {$first + $tie_group_size - 1}]]
      set y [lindex $group [expr {[llength $group] / 2}] 0]
      set x [lindex $group 0 1]
      set x [expr {$x < $centre ? $x - round($tie_offset * $dbu) : $x + round($tie_offset * $dbu)}]
      set tie [odb::dbInst_create $block $tie_master "mask_tie_$groups"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      # a net named as its tie cell would break the netlist that sign-off writes from the DEF
      set net [odb::dbNet_create $block "mask_high_$groups"]
      [$tie findITerm H] connect $net
      foreach pin $group {
        [lindex $pin 2] disconnect
        [lindex $pin 2] connect $net
      }
      $net setDoNotTouch 1
      incr groups
    }
  }
}
puts "mask tie cells: $groups"

repair_design
detailed_placement
improve_placement
check_placement -verbose

set reports $::env(FLOW_BUILD)/place
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_checks -path_delay max > $reports/paths.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $reports/paths.txt
file delete $reports/clocks.txt
foreach group {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $group -format end -group_path_count 3 >> $reports/clocks.txt
}

save_stage place
write_verilog $::env(FLOW_BUILD)/place/$design.v
