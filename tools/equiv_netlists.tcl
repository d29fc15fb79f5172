source $::env(FLOW_SETUP)

proc usage {} {
  puts stderr "usage: equiv_netlists.tcl --golden NETLIST --candidate NETLIST --work DIR\
    \[--tie REGISTER=0|1\]... \[--free REGISTER\]... \[--budget SECONDS\] \[--threads N\] \[--label TEXT\]"
  exit 4
}

set options [dict create --tie {} --free {} --budget 900 --threads 4 --label netlists]
if {[llength $argv] % 2} {
  usage
}
foreach {key value} $argv {
  if {$key in {--tie --free}} {
    dict lappend options $key $value
  } elseif {$key in {--golden --candidate --work --budget --threads --label}} {
    dict set options $key $value
  } else {
    usage
  }
}
foreach key {--golden --candidate --work} {
  if {![dict exists $options $key]} {
    usage
  }
}
foreach key {--budget --threads} {
  if {![string is integer -strict [dict get $options $key]] || [dict get $options $key] < 1} {
    puts stderr "equiv_netlists.tcl: $key must be a whole number, not '[dict get $options $key]'"
    exit 4
  }
}

# the checker refuses paths through a link, and build/ is one
file mkdir [dict get $options --work]
set root [pwd]
cd [dict get $options --work]
set work [pwd]
cd $root
file delete -force $work/in $work/pass.txt $work/check.log $work/report.json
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

proc quote_pattern {text} {
  regsub -all {[][\\.*+?(){}^$|]} $text {\\&}
}

# scan_out is driven by the chains, which the checker does not follow, so the port becomes a wire
proc drop_scan_out {netlist path} {
  set header_end [string first ");" $netlist]
  set header [string range $netlist 0 [expr {$header_end - 1}]]
  set ports {}
  foreach port [split [string range $header [expr {[string first ( $header] + 1}] end] ,] {
    if {[string trim $port] ne "scan_out"} {
      lappend ports [string trim $port]
    }
  }
  set name [lindex [regexp -inline {module\s+(\S+)} $header] 1]
  set netlist "module $name ([join $ports ",\n    "][string range $netlist $header_end end]"
  if {[regsub {\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out;} $netlist "\n wire \\1scan_out;" netlist] != 1} {
    error "no scan_out port in $path"
  }
  return $netlist
}

# A register held at a constant: its flop loses its outputs, and each output net is assigned the
# value that the register gives there, Q the value and QN its complement.
proc tie_register {netlist path register value} {
  set name [quote_pattern $register]
  set found [regexp -all -indices -inline "\n\\s*\\S+\\s+\\\\?${name}(\\\$\\S*)?\\s+\\(" $netlist]
  set starts {}
  foreach {match suffix} $found {
    lappend starts [lindex $match 0]
  }
  if {[llength $starts] != 1} {
    error "[llength $starts] flops of register $register in $path, expected exactly one"
  }
  set start [lindex $starts 0]
  set end [string first ";" $netlist $start]
  set instance [string range $netlist $start $end]
  set assigns {}
  set tied {}
  foreach {pin constant} [list Q $value QN [expr {!$value}]] {
    if {[regexp "\\.$pin\\((\[^()\]*)\\)" $instance -> net] && [string trim $net] ne ""} {
      append assigns "assign [string trim $net] = 1'b$constant;\n"
      lappend tied "$pin [string trim $net] = $constant"
      regsub "\\.$pin\\(\[^()\]*\\)" $instance ".$pin\()" instance
    }
  }
  if {$assigns eq ""} {
    error "the flop of register $register in $path drives no net"
  }
  set netlist [string replace $netlist $start $end $instance]
  set last [string last "endmodule" $netlist]
  if {$last < 0} {
    error "no endmodule in $path"
  }
  puts "tied $register to $value in $path: [join $tied {, }]"
  string cat [string range $netlist 0 [expr {$last - 1}]] $assigns [string range $netlist $last end]
}

# A register whose next state may differ: its flop's D pin is cut from its cone and given an input
# port of its own, the same in both netlists, so that every other point is still compared.
proc free_register {netlist path register port} {
  set name [quote_pattern $register]
  set found [regexp -all -indices -inline "\n\\s*\\S+\\s+\\\\?${name}(\\\$\\S*)?\\s+\\(" $netlist]
  if {[llength $found] != 2} {
    error "[expr {[llength $found] / 2}] flops of register $register in $path, expected exactly one"
  }
  set start [lindex $found 0 0]
  set end [string first ";" $netlist $start]
  set instance [string range $netlist $start $end]
  if {[regsub {\.D\([^()]*\)} $instance ".D($port)" instance] != 1} {
    error "the flop of register $register in $path has no D pin"
  }
  set netlist [string replace $netlist $start $end $instance]
  set header_end [string first ");" $netlist]
  set netlist [string replace $netlist $header_end $header_end ",\n    $port)"]
  set declaration [string first "\n" $netlist [string first ");" $netlist]]
  puts "freed the D pin of $register in $path as input $port"
  string cat [string range $netlist 0 $declaration] " input $port;\n" [string range $netlist [expr {$declaration + 1}] end]
}

foreach {side key} {golden --golden candidate --candidate} {
  set path [dict get $options $key]
  set channel [open $path]
  set netlist [read $channel]
  close $channel
  set netlist [drop_scan_out $netlist $path]
  foreach tie [dict get $options --tie] {
    if {![regexp {^([^=]+)=([01])$} $tie -> register value]} {
      puts stderr "equiv_netlists.tcl: --tie takes REGISTER=0 or REGISTER=1, not '$tie'"
      exit 4
    }
    set netlist [tie_register $netlist $path $register $value]
  }
  set index 0
  foreach register [dict get $options --free] {
    set netlist [free_register $netlist $path $register free_d_$index]
    incr index
  }
  set channel [open $work/in/$side.v w]
  puts -nonewline $channel $netlist
  close $channel
}

# Registers are paired by name. Spare flops of the candidate drive nothing, which the job lets pass.
set quoted [lmap library $libraries {string cat ' $library '}]
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "clock: \[core_clk, fabric_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "threads: [dict get $options --threads]"
puts $job "budget_wall_s: [dict get $options --budget]"
puts $job "report_json: report.json"
puts $job "log_file: check.log"
close $job

# only exit 0 passes: 1 is a difference, 2 no answer within the budget
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message outcome]} {
  set code [dict get $outcome -errorcode]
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
  puts stderr "equivalence of [dict get $options --label] failed with exit $status: $verdict"
  exit $status
}
set channel [open pass.txt w]
puts $channel "[dict get $options --label]: $verdict"
close $channel
