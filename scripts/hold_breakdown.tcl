source $::env(FLOW_SETUP)
source [file dirname [info script]]/../flow/lib/common.tcl

foreach name {HOLD_STAGE HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_breakdown: $name must be set"
  }
}
set stage $::env(HOLD_STAGE)
set database $::env(FLOW_BUILD)/$stage/$design.odb
if {![file exists $database]} {
  error "hold_breakdown: no database at $database"
}

# endpoints that fit no class are listed, and more than this many fail the run
set unclassified_limit 5

read_corner_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set fast_scene [lindex [dict keys $timing_corners] [lsearch [dict values $timing_corners] FF]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell kinds
set flop_cells [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_cells [[[sta::sta_to_db_pin $pin] getInst] getId] 1
}

proc cell_kind {inst} {
  global macro_masters flop_cells
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[dict exists $flop_cells [$inst getId]]} {
    return flop
  }
  if {[string match BUF* $master]} {
    return buffer
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc bare_pin {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# endpoint class and macro kind of a pin or output port
proc endpoint_class {object} {
  if {[llength $object] == 2} {
    return [list output_port {}]
  }
  set iterm [sta::sta_to_db_pin $object]
  set inst [$iterm getInst]
  set pin [bare_pin [[$iterm getMTerm] getName]]
  set master [[$inst getMaster] getName]
  switch [cell_kind $inst] {
    macro {
      switch -glob $pin {
        *addr_in {set class macro_address}
        wd_in - wdata_in {set class macro_data}
        wmask_in {set class macro_mask}
        we_in - ce_in - wen_in - ren_in {set class macro_enable}
        default {set class macro_other}
      }
      return [list $class $master]
    }
    gate {
      if {$pin in {ENA SE}} {
        return [list gate_enable {}]
      }
      return [list other ICG/$pin]
    }
    flop {
      switch $pin {
        SI {return [list scan_input {}]}
        D {return [list flop_data {}]}
        default {return [list other flop/$pin]}
      }
    }
  }
  return [list unclassified $master/$pin]
}

# hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  error "hold_breakdown: no hold buffers (hold*) in $database"
}
puts "hold buffers: [llength $hold_buffers]"

# forward walk from each hold buffer through buffers to the endpoints. Loads on other logic are
# followed to their endpoints by the timer, and those endpoints are counted as reached through logic.
set endpoints [dict create]
set through_logic [dict create]
set cones [dict create]
set buffer_endpoints [dict create]

proc add_endpoint {name object buffer_pin} {
  global endpoints
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name object $object
    dict set endpoints $name buffers {}
  }
  dict with endpoints $name {
    if {$buffer_pin ni $buffers} {
      lappend buffers $buffer_pin
    }
  }
}

foreach buffer $hold_buffers {
  set buffer_pin [get_pins [$buffer getName]/Y]
  set reached {}
  set pending [list [output_net $buffer]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        lappend pending [output_net $inst]
      } elseif {$kind eq "logic"} {
        set pin [sta::db_to_sta_pin $iterm]
        set key [get_full_name $pin]
        if {![dict exists $cones $key]} {
          dict set cones $key [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end [dict get $cones $key] {
          if {[$end is_top_level_port]} {
            lappend reached [list port [get_full_name $end]]
          } else {
            lappend reached [get_full_name $end]
          }
          dict set through_logic [lindex $reached end] 1
        }
      } else {
        lappend reached [get_full_name [sta::db_to_sta_pin $iterm]]
      }
    }
  }
  set names [lsort -unique $reached]
  dict set buffer_endpoints [$buffer getName] $names
  foreach name $names {
    if {[llength $name] == 2} {
      add_endpoint $name $name $buffer_pin
    } else {
      add_endpoint $name [get_pins $name] $buffer_pin
    }
  }
}
puts "endpoints reached: [dict size $endpoints], through logic: [dict size $through_logic]"

# clock pin arrival at one scene, early and late of the rising edge
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "hold_breakdown: no rising arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc clock_pin {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      if {[get_property $pin lib_pin_name] eq "rclk"} {
        return $pin
      }
      lappend found $pin
    }
  }
  lindex $found 0
}

proc clock_leaf {inst} {
  set iterm [sta::sta_to_db_pin [clock_pin $inst]]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  return {}
}

# summed delay of the hold buffers on a path, in ps
proc hold_delay {end} {
  set total 0.0
  set previous {}
  foreach point [$end points] {
    set name [get_full_name [$point pin]]
    set arrival [$point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> cell] && [lindex $previous 0] eq "$cell/A"} {
      set total [expr {$total + $arrival - [lindex $previous 1]}]
    }
    set previous [list $name $arrival]
  }
  sta::time_sta_ui $total
}

proc worst_hold {object through} {
  global fast_scene
  if {[llength $object] == 2} {
    set object [get_ports [lindex $object 1]]
  }
  set options [list -to $object -path_delay min -scenes $fast_scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  lindex [find_timing_paths {*}$options] 0
}

# the macro's wrapper, its lane, bank or memory index, and its block, against the launching flop
proc locality {start macro} {
  set wrapper [string range $macro 0 [string last . $macro]]
  if {[string first $wrapper $start] == 0} {
    return wrapper
  }
  if {[regexp {^(.*\])\.} $macro -> indexed] && [string first $indexed. $start] == 0} {
    return lane
  }
  if {[lindex [split $start .] 0] eq [lindex [split $macro .] 0]} {
    return block
  }
  return elsewhere
}

# timing of each endpoint at the fast corner
set launch_cache [dict create]
set records [dict create]
set unclassified {}
set started [clock seconds]
dict for {name entry} $endpoints {
  set object [dict get $entry object]
  lassign [endpoint_class $object] class macro_kind
  if {$class eq "unclassified"} {
    lappend unclassified "$name ($macro_kind)"
    continue
  }
  set record [dict create class $class kind $macro_kind start none]

  set worst [worst_hold $object {}]
  set served [worst_hold $object [dict get $entry buffers]]
  if {$served eq ""} {
    set served $worst
  }
  if {$served eq ""} {
    dict set record start unconstrained
    dict set records $name $record
    continue
  }
  set slack [sta::time_sta_ui [$served slack]]
  set delay [hold_delay $served]
  set without [expr {$slack - $delay}]
  if {$worst ne ""} {
    set slack [expr {min($slack, [sta::time_sta_ui [$worst slack]])}]
    set without [expr {min($without, [sta::time_sta_ui [$worst slack]] - [hold_delay $worst])}]
  }
  dict set record slack $slack
  dict set record delay $delay
  dict set record without $without
  dict set record capture [sta::time_sta_ui [$served target_clk_delay]]
  dict set record clock [get_name [$served target_clk]]
  dict set record credit [expr {abs([sta::time_sta_ui [$served check_crpr]])}]

  set start [get_property $served startpoint]
  if {[$start is_top_level_port]} {
    dict set record start port
  } else {
    set start_inst [$start instance]
    set start_name [get_full_name $start_inst]
    if {![dict exists $launch_cache $start_name]} {
      set pin [clock_pin $start_inst]
      if {$pin eq ""} {
        dict set launch_cache $start_name {}
      } else {
        set db_inst [sta::sta_to_db_inst $start_inst]
        dict set launch_cache $start_name [list [lindex [clock_arrival $pin $fast_scene] 0] \
          [clock_leaf $start_inst] [$db_inst getLocation]]
      }
    }
    lassign [dict get $launch_cache $start_name] launch leaf location
    if {$launch eq ""} {
      dict set record start unclocked
    } else {
      dict set record start register
      dict set record launch $launch
      dict set record start_name $start_name
      if {$class eq "scan_input"} {
        dict set record same_leaf [expr {$leaf eq [clock_leaf [$object instance]]}]
      }
      if {[string match macro_* $class]} {
        set iterm [sta::sta_to_db_pin $object]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign $location x y
        dict set record distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        dict set record locality [locality $start_name [get_full_name [$object instance]]]
      }
    }
  }
  dict set records $name $record
}
puts "endpoints timed in [expr {[clock seconds] - $started}] s"

# rows of the breakdown
set class_order {macro_address macro_data macro_mask macro_enable macro_other scan_input flop_data gate_enable
  output_port other}
set class_labels {macro_address "macro address" macro_data "macro write data" macro_mask "macro write mask"
  macro_enable "macro write/chip enable" macro_other "macro other" scan_input "scan input SI"
  flop_data "flop data D" gate_enable "clock-gate ENA/SE" output_port "output port" other other}

proc row_key {record} {
  set key [dict get $record class]
  if {[dict get $record kind] ne "" && [string match macro_* $key]} {
    append key " " [dict get $record kind]
  }
  if {[dict get $record class] eq "scan_input" && [dict get $record start] eq "port"} {
    append key " port"
  }
  return $key
}

proc row_label {key} {
  global class_labels
  set words [split $key]
  set label [dict get $class_labels [lindex $words 0]]
  if {[lindex $words 1] eq "port"} {
    return "$label from a port"
  }
  if {[lindex $words 0] eq "scan_input"} {
    return "$label from a flop"
  }
  if {[llength $words] > 1} {
    append label ", " [lindex $words 1]
  }
  return $label
}

set rows [dict create]
dict for {name record} $records {
  dict lappend rows [row_key $record] $name
}
set row_order {}
foreach class $class_order {
  foreach key [lsort [dict keys $rows]] {
    if {[lindex $key 0] eq $class} {
      lappend row_order $key
    }
  }
}

# each hold buffer goes to the row of the endpoints it serves, or to mixed
set buffer_count [dict create]
set mixed [dict create]
set idle {}
dict for {buffer names} $buffer_endpoints {
  set keys {}
  foreach name $names {
    if {[dict exists $records $name]} {
      lappend keys [row_key [dict get $records $name]]
    }
  }
  set keys [lsort -unique $keys]
  if {![llength $keys]} {
    lappend idle $buffer
  } elseif {[llength $keys] == 1} {
    dict incr buffer_count [lindex $keys 0]
  } else {
    dict incr buffer_count mixed
    dict incr mixed [join [lmap key $keys {row_label $key}] " + "]
  }
}

proc values {names field} {
  global records
  set found {}
  foreach name $names {
    set record [dict get $records $name]
    if {[dict exists $record $field]} {
      lappend found [dict get $record $field]
    }
  }
  return $found
}

proc summary {values} {
  if {![llength $values]} {
    return {0 {} {} {}}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc figures {values} {
  lmap value [lrange [summary $values] 1 end] {expr {$value eq "" ? "-" : [format %.1f $value]}}
}

proc count_below {values bound} {
  llength [lmap value $values {expr {$value < $bound ? 1 : [continue]}}]
}

set lines [list "Generated by scripts/hold_breakdown.tcl from $database." ""]

# hold buffers and slack by endpoint class
lappend lines "Hold buffers by the endpoints they serve, slack in ps at the $fast_scene corner" ""
set row "%-42s %7s %9s %5s %6s %5s %7s %7s %7s %8s %8s %6s %7s"
lappend lines [format $row class buffers endpoints ports fabric logic slack slack delay without without short failing]
lappend lines [format $row "" "" "" "" "" "" mean min mean mean min "" ""]
set total_endpoints 0
foreach key $row_order {
  set names [dict get $rows $key]
  set withouts [values $names without]
  set ports [llength [lsearch -all [values $names start] port]]
  set fabric [llength [lsearch -all [values $names clock] fabric_clk]]
  set logic [llength [lmap name $names {expr {[dict exists $through_logic $name] ? 1 : [continue]}}]]
  lappend lines [format $row [row_label $key] [expr {[dict exists $buffer_count $key] ? [dict get $buffer_count $key] : 0}] \
    [llength $names] $ports $fabric $logic {*}[lrange [figures [values $names slack]] 0 1] [lindex [figures [values $names delay]] 0] \
    {*}[lrange [figures $withouts] 0 1] [count_below $withouts $hold_margin] [count_below $withouts 0]]
  incr total_endpoints [llength $names]
}
set blank [lrepeat 11 {}]
lappend lines [format $row "serving several classes" [expr {[dict exists $buffer_count mixed] ? [dict get $buffer_count mixed] : 0}] {*}$blank]
lappend lines [format $row "serving no timed endpoint" [llength $idle] {*}$blank]
lappend lines [format $row total [llength $hold_buffers] $total_endpoints {*}[lrange $blank 1 end]]
lappend lines "" \
  "ports: endpoints launched from an input port. fabric: endpoints captured on fabric_clk. logic: endpoints reached through" \
  "other logic, not through buffers alone. delay: the hold buffers' summed cell delay on the worst hold path through them." \
  "without: that path's slack, or the endpoint's worst if lower, less the delay. short and failing: endpoints whose slack" \
  "without the buffers is under the $hold_margin ps margin, or under 0." ""

# clock arrivals of the hold checks
proc spread {values} {
  if {![llength $values]} {
    return -
  }
  format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc offsets {names} {
  global records
  lmap name $names {
    set record [dict get $records $name]
    expr {[dict get $record capture] - [dict get $record launch]}
  }
}

lappend lines "Clock arrivals of the register-launched core_clk endpoints, in ps at the $fast_scene corner" ""
set row "%-42s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s"
lappend lines [format $row class paths launch launch capture capture offset offset offset crpr "net" "net"]
lappend lines [format $row "" "" mean spread mean spread mean min max mean mean min]
foreach key $row_order {
  set names [lmap name [dict get $rows $key] {
    set record [dict get $records $name]
    expr {[dict get $record start] eq "register" && [dict get $record clock] eq "core_clk" ? $name : [continue]}
  }]
  set launches [values $names launch]
  set captures [values $names capture]
  set offsets [offsets $names]
  set nets [lmap offset $offsets credit [values $names credit] {expr {$offset - $credit}}]
  lappend lines [format $row [row_label $key] [llength $names] [lindex [figures $launches] 0] [spread $launches] \
    [lindex [figures $captures] 0] [spread $captures] {*}[figures $offsets] [lindex [figures [values $names credit]] 0] \
    {*}[lrange [figures $nets] 0 1]]
}
lappend lines "" "launch: early arrival at the launching register's clock pin. capture: late arrival at the capturing clock" \
  "pin. offset: capture less launch. crpr: the common-path credit of the check. net: offset less that credit, which" \
  "clock to output and the data path must cover on top of the hold time and the 8 ps uncertainty." ""

# where the macros' launching registers sit
lappend lines "Launching registers of the macro endpoints" ""
set row "%-42s %9s %8s %8s %8s %10s %6s %9s %9s"
lappend lines [format $row class endpoints wrapper lane block elsewhere ports "distance" "distance"]
lappend lines [format $row "" "" "" "" "" "" "" "mean um" "max um"]
foreach key $row_order {
  if {![string match macro_* $key]} {
    continue
  }
  set names [dict get $rows $key]
  set places [values $names locality]
  set counts [lmap place {wrapper lane block elsewhere} {llength [lsearch -all $places $place]}]
  set distances [summary [values $names distance]]
  lappend lines [format $row [row_label $key] [llength $names] {*}$counts \
    [llength [lsearch -all [values $names start] port]] \
    [expr {[lindex $distances 0] ? [format %.1f [lindex $distances 1]] : "-"}] \
    [expr {[lindex $distances 0] ? [format %.1f [lindex $distances 3]] : "-"}]]
}
lappend lines "" "wrapper: inside the macro's own wrapper. lane: inside its lane, bank or memory index. block: inside the same" \
  "top-level block. distance: from the launching register to the macro pin, Manhattan." ""

# shift paths
set pairs [lmap name [dict keys $records] {
  set record [dict get $records $name]
  expr {[dict exists $record same_leaf] ? $name : [continue]}
}]
lappend lines "Scan shift pairs (flop Q to flop SI) served by hold buffers, at the $fast_scene corner" ""
set row "%-30s %6s %7s %7s %7s %7s %7s %8s %8s"
lappend lines [format $row "clock leaves" pairs offset offset offset crpr net without without]
lappend lines [format $row "" "" mean min max mean mean mean min]
foreach same {1 0} label {"same leaf buffer" "different leaf buffers"} {
  set names [lmap name $pairs {expr {[dict get $records $name same_leaf] == $same ? $name : [continue]}}]
  set offsets [offsets $names]
  set credits [values $names credit]
  set nets [lmap offset $offsets credit $credits {expr {$offset - $credit}}]
  set withouts [figures [values $names without]]
  lappend lines [format $row $label [llength $names] {*}[figures $offsets] [lindex [figures $credits] 0] \
    [lindex [figures $nets] 0] [lindex $withouts 0] [lindex $withouts 1]]
}
lappend lines "" "A leaf is the cell that drives the flop's clock pin: a leaf buffer of the tree, or a clock gate." ""

# every scan input of the design, traced back through buffers to its driver
proc db_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set held 0
  set source other
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      set source [expr {[llength [$net getBTerms]] ? "port" : "other"}]
      break
    }
    set kind [cell_kind $driver]
    if {$kind eq "buffer"} {
      if {[regexp {^hold[0-9]+$} [$driver getName]]} {
        incr held
      }
      set net [input_net $driver]
      continue
    }
    if {$kind eq "flop"} {
      set source [expr {[db_leaf $driver] eq [db_leaf $inst] ? "same" : "different"}]
    } else {
      set source $kind
    }
    break
  }
  dict update chain $source entry {
    if {![info exists entry]} {
      set entry {0 0 0}
    }
    lassign $entry pins buffered buffers
    set entry [list [incr pins] [expr {$buffered + ($held > 0)}] [expr {$buffers + $held}]]
  }
}
set chain_labels {same "flop on the same leaf" different "flop on another leaf" port "scan_in port" \
  logic "other logic" other "nothing" gate "clock gate" macro "macro"}
lappend lines "Every scan input SI by its driver, traced back through buffers" ""
set row "%-30s %8s %13s %13s"
lappend lines [format $row driver inputs "with buffers" "hold buffers"]
foreach source [dict keys $chain_labels] {
  if {[dict exists $chain $source]} {
    lappend lines [format $row [dict get $chain_labels $source] {*}[dict get $chain $source]]
  }
}
lappend lines ""

# clock arrivals of flops and macro clock pins, midway between early and late
proc midway {pin scene} {
  lassign [clock_arrival $pin $scene] early late
  expr {($early + $late) / 2.0}
}
lappend lines "core_clk arrivals in ps, midway between early and late" ""
set row "%-34s %-6s %6s %8s %8s %8s %8s"
lappend lines [format $row sinks corner count min mean max spread]
set flop_pins {}
set macro_pins [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} {
    dict lappend macro_pins $master $pin
  } elseif {![string match ICG* $master]} {
    lappend flop_pins $pin
  }
}
foreach cell [all_registers -cells -clock core_clk] {
  set master [get_property $cell ref_name]
  if {$master ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && $pin ni [dict get $macro_pins $master]} {
      dict lappend macro_pins $master $pin
    }
  }
}
set macro_lines {}
dict for {scene tag} $timing_corners {
  set arrivals [lmap pin $flop_pins {midway $pin $scene}]
  lassign [summary $arrivals] count mean low high
  set flop_mean $mean
  lappend lines [format $row flops $tag $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
  foreach master $macro_masters {
    if {![dict exists $macro_pins $master]} {
      continue
    }
    set offsets [lmap pin [dict get $macro_pins $master] {expr {[midway $pin $scene] - $flop_mean}}]
    lassign [summary $offsets] count mean low high
    lappend macro_lines [format $row "$master clock pins" $tag $count [format %+.1f $low] [format %+.1f $mean] [format %+.1f $high] [format %.1f [expr {$high - $low}]]]
  }
}
lappend lines "" "Macro clock pins against the flop mean at the same corner (the aim is [format %.0f [expr {100 * $macro_clock_lead}]]% of the flop mean ahead)" "" \
  [format $row sinks corner count min mean max spread] {*}$macro_lines ""

# classes of other, buffers that serve several classes, and endpoints without a class
set other_pins [dict create]
dict for {name record} $records {
  if {[dict get $record class] eq "other"} {
    dict incr other_pins [dict get $record kind]
  }
}
if {[dict size $other_pins]} {
  lappend lines "Endpoints in other, by pin" ""
  dict for {pin count} $other_pins {
    lappend lines [format "  %-40s %6d" $pin $count]
  }
  lappend lines ""
}
if {[dict size $mixed]} {
  lappend lines "Hold buffers serving several classes" ""
  foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $mixed] {
    lappend lines [format "  %6d  %s" $count $combination]
  }
  lappend lines ""
}
set unconstrained [llength [lsearch -all [values [dict keys $records] start] unconstrained]]
lappend lines "Endpoints without a hold path at $fast_scene: $unconstrained" \
  "Endpoints without a class: [llength $unclassified]" {*}[lmap name [lrange $unclassified 0 99] {string cat "  " $name}]
if {[llength $unclassified] > 100} {
  lappend lines "  and [expr {[llength $unclassified] - 100}] more"
}
lappend lines ""

# tie cells by what they drive
set ties [dict create]
set tie_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set net [output_net $inst]
  set kinds {}
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      set pin [bare_pin [[$iterm getMTerm] getName]]
      switch [cell_kind $load] {
        macro {lappend kinds "[[$load getMaster] getName] $pin"}
        flop {lappend kinds "flop $pin"}
        gate {lappend kinds "clock gate $pin"}
        default {lappend kinds "[regsub {x[0-9p]+(f)?_ASAP7.*} [[$load getMaster] getName] {}] $pin"}
      }
    }
    if {[llength [$net getBTerms]]} {
      incr loads [llength [$net getBTerms]]
      lappend kinds "output port"
    }
  }
  if {$loads > 1} {
    set load_names [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    lappend tie_groups "  [$inst getName] ($master): [join [concat $load_names [lmap bterm [$net getBTerms] {$bterm getName}]] {, }]"
  }
  set kinds [lsort -unique $kinds]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] ? "mixed" : "nothing"}]
  set key [list [regsub {_ASAP7.*} $master {}] $kind]
  dict update ties $key entry {
    if {![info exists entry]} {
      set entry {0 0 0 0}
    }
    lassign $entry single several pins most
    if {$loads == 1} {
      incr single
    } else {
      incr several
    }
    set entry [list $single $several [expr {$pins + $loads}] [expr {max($most, $loads)}]]
  }
}
lappend lines "Tie cells by the pins they drive" ""
set row "%-10s %-32s %8s %8s %8s %8s"
lappend lines [format $row cell drives "one pin" several pins "most"]
foreach key [lsort [dict keys $ties]] {
  lappend lines [format $row {*}$key {*}[dict get $ties $key]]
}
if {[llength $tie_groups]} {
  lappend lines "" "Tie cells that drive several pins" {*}$tie_groups
}

set channel [open $::env(HOLD_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $unclassified] > $unclassified_limit} {
  error "hold_breakdown: [llength $unclassified] endpoints fit no class, more than $unclassified_limit"
}
