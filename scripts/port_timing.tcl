# Port timing of the flat block or of its timing model, for scripts/compare_models.py. Inputs give the
# required times of their latest and earliest arrival, outputs their clock-to-output arrivals, all against
# the clock edge at the clock port, so the same SDC yields the same figures in both. Clock ports are only
# listed.

proc fail {text} {
  puts "PORT TIMING FAIL: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
set layout [env_or LAYOUT ""]
set corner [env_or CORNER ""]
set sdc [env_or SDC ""]
set spef [env_or SPEF ""]
set report [env_or REPORT ""]
if {$layout eq "" || ![file exists $layout]} { fail "no netlist: LAYOUT='$layout'" }
if {![string match *.v $layout]} { fail "LAYOUT must be a Verilog netlist" }
if {$corner ni {SS TT FF}} { fail "CORNER must be SS, TT or FF, not '$corner'" }
if {$sdc eq "" || ![file exists $sdc]} { fail "no SDC: SDC='$sdc'" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }
if {$report eq ""} { fail "REPORT names no file" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  report_wns
} message]} {
  fail "cannot load the design: $message"
}

proc value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1.0e6} { return "-" }
  return $value
}

# The worst setup path of an input names its launching clock, or none where only a path exception times it.
proc start_clock {port} {
  with_output_to_variable text { report_checks -from $port -path_delay max -format full }
  if {[regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> clock]} { return $clock }
  if {[regexp {Startpoint: \S+ \(input port\)} $text]} { return unclocked }
  return -
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { set clock_port([get_full_name $source]) [get_name $clock] }
}

set lines [list "# $corner, [file tail $layout], parasitics $parasitics, [file tail $sdc]"]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set figures {}
  if {[info exists clock_port($port)]} {
    set direction clock
    set clock $clock_port($port)
    set figures {- - - -}
  } elseif {$direction eq "input"} {
    set clock [start_clock $object]
    foreach {late rf sign} {max rise 1 max fall 1 min rise -1 min fall -1} {
      set arrival [value $object arrival_${late}_$rf]
      set slack [value $object slack_${late}_$rf]
      lappend figures [expr {$arrival eq "-" || $slack eq "-" ? "-" : [format %.2f [expr {$arrival + $sign * $slack}]]}]
    }
  } elseif {$direction eq "output"} {
    set clock -
    foreach {late rf} {max rise max fall min rise min fall} {
      set arrival [value $object arrival_${late}_$rf]
      lappend figures [expr {$arrival eq "-" ? "-" : [format %.2f $arrival]}]
    }
  } else {
    continue
  }
  lappend lines [join [list $port $direction $clock {*}$figures] \t]
  incr count
}
if {!$count} { fail "no ports" }

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "port timing: $count ports at $corner written to $report"
