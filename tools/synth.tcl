source $::env(FLOW_SETUP)
set out $::env(SYNTH_OUT)
file mkdir $out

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
set_dont_use $dont_use
set_thread_count $threads

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $design {*}$parameters $::env(SYNTH_SOURCES)

# a first run only lists the synchronizer instances, which the scan swap leaves alone;
# their modules are kept for that run alone, so the netlist keeps the flat names that the SDC uses
if {[lindex $argv 0] eq "synchronizers"} {
  set_keep_hierarchy {*}$unscanned_modules
  link_design
  set instances {}
  foreach module $unscanned_modules {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
      lappend instances [string map {/ .} [get_full_name $cell]]
    }
  }
  set channel [open $out/unscanned.txt w]
  puts $channel [join [lsort $instances] \n]
  close $channel
  exit
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages
report_results
report_estimate > $out/estimate.txt
write_netlist $out/$design.v
