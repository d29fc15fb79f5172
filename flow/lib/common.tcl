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
