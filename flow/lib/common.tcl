proc read_libraries {} {
  global tech_lef lef_dir lib_dir vt_list vt_tags macro_masters corner
  read_lef $tech_lef
  foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
        read_liberty $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# both timing corners, each with every Vt and the macros
proc read_corner_libraries {} {
  global tech_lef lef_dir lib_dir vt_list vt_tags macro_masters timing_corners
  define_corners {*}[dict keys $timing_corners]
  read_lef $tech_lef
  foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  dict for {scene tag} $timing_corners {
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] {
          read_liberty -corner $scene $file
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $scene $lib_dir/$master.lib
    }
  }
}

proc load_stage {stage} {
  global design
  read_libraries
  read_db $::env(FLOW_BUILD)/$stage/$design.odb
}

proc save_stage {stage} {
  global design
  set folder $::env(FLOW_BUILD)/$stage
  file mkdir $folder
  write_db $folder/$design.odb
  write_def $folder/$design.def
}

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# worst and total negative slack of each clock, corner and check
proc clock_slack {clock scene delay} {
  set worst [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 1]
  if {![llength $worst]} {
    return [format "%-11s %-6s %-6s %10s %10s %6s" $clock $scene $delay none none 0]
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    incr failing
  }
  format "%-11s %-6s %-6s %10.2f %10.2f %6d" $clock $scene $delay \
    [sta::time_sta_ui [[lindex $worst 0] slack]] $total $failing
}

proc write_slack_report {path args} {
  global timing_corners
  set channel [open $path w]
  puts $channel [format "%-11s %-6s %-6s %10s %10s %6s" clock corner check "WNS (ps)" "TNS (ps)" ends]
  foreach clock {core_clk fabric_clk} {
    foreach scene [dict keys $timing_corners] {
      foreach delay {max min} {
        puts $channel [clock_slack $clock $scene $delay]
      }
    }
  }
  foreach line $args {
    puts $channel $line
  }
  close $channel
}
