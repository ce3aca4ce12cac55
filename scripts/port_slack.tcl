# Worst setup and hold slack of each path group and of each port, rising and falling, for
# scripts/compare_sdc.py. The SPEF is read before and after the SDC as in scripts/handoff_sdc.tcl, so a mode's
# own SDC picks the same reference registers there and here.

proc fail {text} {
  puts "PORT SLACK FAIL: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
set corner [env_or CORNER ""]
if {$corner ni {SS TT FF}} { fail "CORNER must be SS, TT or FF, not '$corner'" }
set layout [env_or LAYOUT ""]
set spef [env_or SPEF ""]
set sdc [env_or SDC ""]
set report [env_or REPORT ""]
foreach {name file} [list LAYOUT $layout SPEF $spef SDC $sdc] {
  if {$file eq "" || ![file exists $file]} { fail "no $name file '$file'" }
}
if {$report eq ""} { fail "REPORT names no file" }

# design
if {[catch {
  source flow/libraries.tcl
  read_db $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_wns
} message]} {
  fail "cannot load the design: $message"
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1.0e6} { return "-" }
  return [format %.3f $value]
}

set lines [list "# $corner, [file tail $layout], [file tail $spef], [file tail $sdc]"]

# path groups
foreach {check side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    lappend lines [join [list group [$end path_group_name] $check [figure [sta::time_sta_ui [$end slack]]]] \t]
  }
}

# ports
set count 0
foreach port [get_ports *] {
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend figures [figure [get_property $port $property]]
  }
  lappend lines [join [list port [get_full_name $port] [get_property $port direction] {*}$figures] \t]
  incr count
}
if {!$count} { fail "no ports" }

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "port slack: $count ports at $corner written to $report"
