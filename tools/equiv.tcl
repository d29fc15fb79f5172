source $::env(FLOW_SETUP)
set stage [lindex $argv 0]
if {$stage ni {synth place final}} {
  puts stderr "usage: equiv.tcl synth|place|final"
  exit 1
}
set threads 4
set budget 300

# the checker refuses paths through a link, and build/ is one
set root [pwd]
cd $::env(FLOW_BUILD)
set build [pwd]
cd $root
set work $build/equiv/$stage
file delete -force $work/in $work/pass.txt
file mkdir $work/in

set libraries {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
  }
}
foreach master $macro_masters {
  lappend libraries $lib_dir/$master.lib
}

# reference from the sources
set reference [list --top $design -o $work/in/reference.v --findings $work/in/findings.txt]
foreach library $libraries {
  lappend reference --lib $library
}
foreach setting $::env(EQUIV_PARAMETERS) {
  lappend reference -G $setting
}

# after placement scan_out is driven by the chains, so it is taken off both sides and scan_en is held low
if {$stage in {place final}} {
  lappend reference --remove-port scan_out
}
exec gatesyn ref {*}$reference {*}$::env(EQUIV_SOURCES) >@ stdout 2>@ stderr

# netlist copy
set channel [open $build/$stage/$design.v]
set netlist [read $channel]
close $channel
if {$stage in {place final}} {
  set header_end [string first ");" $netlist]
  set header [string range $netlist 0 [expr {$header_end - 1}]]
  set ports {}
  foreach port [split [string range $header [expr {[string first ( $header] + 1}] end] ,] {
    if {[string trim $port] ne "scan_out"} {
      lappend ports [string trim $port]
    }
  }
  set netlist "module $design ([join $ports ",\n    "][string range $netlist $header_end end]"
  if {[regsub {\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out;} $netlist "\n wire \\1scan_out;" netlist] != 1} {
    error "no scan_out port in $build/$stage/$design.v"
  }
}
set channel [open $work/in/$design.v w]
puts -nonewline $channel $netlist
close $channel

# job
set quoted [lmap library $libraries {string cat ' $library '}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/$design.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, fabric_clk\]"
puts $job "control_rule: off"
if {$stage in {place final}} {
  puts $job "constants: {scan_en: 0}"
}
# a revision built on another level's netlist, such as B0 on A0, takes that level's stages
set hints $build/synth/stages
if {[info exists ::env(EQUIV_HINTS)] && $::env(EQUIV_HINTS) ne ""} {
  set hints [file normalize $::env(EQUIV_HINTS)]
}
if {![file isdirectory $hints]} {
  puts stderr "equiv.tcl: no synthesis stages at $hints"
  exit 1
}
puts $job "hints: \['$hints'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: check.log"
close $job

# check, where only exit 0 is a pass
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set verdict ""
if {[file exists check.log]} {
  set channel [open check.log]
  foreach line [split [read $channel] \n] {
    if {[string match "*Verdict:*" $line]} {
      set verdict [string range $line [string first Verdict: $line] end]
    }
  }
  close $channel
}
if {$status != 0} {
  puts stderr "equivalence of the $stage netlist failed with exit $status: $verdict"
  exit $status
}
set channel [open pass.txt w]
puts $channel "$stage: $verdict"
close $channel
