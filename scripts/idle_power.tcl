# Standard-cell power of one activity window at one corner, for scripts/idle_power.sh, which runs it once a
# window and corner and divides. The SAIF must carry activity on cell pins (scripts/saif_pins.py writes it from
# the simulator's).

proc fail {text} {
  puts "WINDOW POWER FAIL: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
set layout [env_or LAYOUT ""]
set corner [env_or CORNER TT]
set sdc [env_or SDC constraints/func.sdc]
set spef [env_or SPEF ""]
set saif [env_or SAIF ""]
set scope [env_or SCOPE penistone_ftx_tb/dut]
set window [env_or WINDOW window]
set report [env_or REPORT ""]
if {$layout eq "" || ![file exists $layout]} { fail "no layout: LAYOUT='$layout'" }
if {$corner ni {SS FF TT}} { fail "CORNER must be SS, FF or TT, not '$corner'" }
if {![file exists $sdc]} { fail "no SDC $sdc" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }
if {$saif eq "" || ![file exists $saif]} { fail "no activity: SAIF='$saif'" }
if {$report eq ""} { fail "REPORT names no file for the power report" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  read_saif -scope $scope $saif
  report_activity_annotation > $report.annotation
  report_power -digits 6 > $report
} message]} {
  fail "cannot time the power: $message"
}

# annotation: every pin of the netlist should carry simulated activity
set annotated ""
set unannotated ""
set channel [open $report.annotation]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^saif\s+([0-9]+)} $line -> count]} { set annotated $count }
  if {[regexp {^unannotated\s+([0-9]+)} $line -> count]} { set unannotated $count }
}
close $channel
if {$annotated eq "" || $unannotated eq ""} { fail "unparsed activity annotation report $report.annotation" }
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < 95.0} {
  fail [format "simulated activity on %.1f%% of the pins (%d of %d), below 95%%" $share $annotated \
    [expr {$annotated + $unannotated}]]
}

# groups of the power report, in watts
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
      internal switching leakage total]} {
    if {![string is double -strict $total]} { fail "unparsed power line: $line" }
    set power($group) $total
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![info exists power($group)]} { fail "no $group line in $report" }
}

# where the power goes
# Every cell is placed on its clock tree and region, forward from the regional gates, and each register also
# on its unit, the first two levels of its name. A register or clock cell is live when its clock toggles.
if {[catch {
  report_power -instances [get_cells *] -digits 9 > $report.instances
} message]} {
  fail "cannot report the power of each cell: $message"
}
set channel [open $report.instances]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name] &&
      [string is double -strict $total]} {
    set cell_power([regsub -all {\\(.)} $name {\1}]) $total
  }
}
close $channel

proc clock_output {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return $pin }
  }
  return ""
}

proc toggles {pin} {
  set rate [lindex [get_property $pin activity] 0]
  expr {[string is double -strict $rate] && $rate > 0.0}
}

set regions {}
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  if {[regexp {gate_packer} $name]} {
    set region packer
  } elseif {[regexp {g_link_gate\\?\[([0-9]+)\\?\]} $name -> link]} {
    set region "link $link"
  } else {
    continue
  }
  lappend regions $region
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set cell_region([get_full_name $driver]) $region
    set output [clock_output $driver]
    if {$output eq ""} continue
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set next [get_cells -of_objects $load]
      if {![info exists cell_region([get_full_name $next])]} { lappend queue $next }
    }
  }
}
if {[llength $regions] != 9} { fail "[llength $regions] regional gates found, expected 9" }

foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name [get_cells -of_objects $pin]]) $pin
}

proc unit_of {name} {
  set unit [join [lrange [split $name .] 0 end-1] .]
  expr {$unit eq "" ? "top" : [join [lrange [split $unit .] 0 1] .]}
}

# units below a clock cell, so that a branch that serves one unit alone is charged to it
proc branch_units {cell} {
  set name [get_full_name $cell]
  if {[info exists ::branch($name)]} { return $::branch($name) }
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [clock_output $cell]] -filter "direction == input"] {
    set next [get_cells -of_objects $load]
    if {[clock_output $next] ne ""} {
      lappend found {*}[branch_units $next]
    } else {
      lappend found [unit_of [get_full_name $next]]
    }
  }
  set ::branch($name) [lsort -unique $found]
}

set logic_power 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_names} continue
  if {![info exists cell_power($name)]} { fail "no power reported for cell $name" }
  set region [expr {[info exists cell_region($name)] ? $cell_region($name) : "ungated"}]
  set output [clock_output $cell]
  if {$output ne ""} {
    set kind clock
    set clock_pin $output
  } elseif {[info exists register_clock($name)]} {
    set kind register
    set clock_pin $register_clock($name)
  } else {
    set logic_power [expr {$logic_power + $cell_power($name)}]
    continue
  }
  set tree [get_name [lindex [get_property $clock_pin clocks] 0]]
  set group "$tree,$region"
  set groups($group) 1
  set live [toggles $clock_pin]
  foreach {field amount} [list count 1 live $live power $cell_power($name)] {
    set tally($group,$kind,$field) [expr {[info exists tally($group,$kind,$field)] ? \
      $tally($group,$kind,$field) + $amount : $amount}]
  }
  if {$kind eq "register"} {
    set unit [unit_of $name]
  } else {
    set below [branch_units $cell]
    set unit [expr {[llength $below] == 1 ? [lindex $below 0] : "shared branches and trunk"}]
  }
  set units($unit) 1
  foreach {field amount} [list count 1 live $live power $cell_power($name)] {
    set units($unit,$kind,$field) [expr {[info exists units($unit,$kind,$field)] ? \
      $units($unit,$kind,$field) + $amount : $amount}]
  }
}

set counted $logic_power
foreach key [array names tally *,power] { set counted [expr {$counted + $tally($key)}] }
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
if {abs($counted - $cells) > 0.01 * $cells} {
  fail [format "the cells add up to %.6f mW against %.6f mW of standard cells" [expr {$counted * 1e3}] \
    [expr {$cells * 1e3}]]
}

set lines [list "$window window at $corner, power in uW"]
lappend lines [format "%-9s %-8s %12s %6s %11s %10s %8s %14s" tree region "clock cells" live "clock power" \
  registers clocked "register power"]
foreach group [lsort -dictionary [array names groups]] {
  lassign [split $group ,] tree region
  set row [list $tree $region]
  foreach kind {clock register} {
    foreach field {count live power} {
      set value [expr {[info exists tally($group,$kind,$field)] ? $tally($group,$kind,$field) : 0}]
      lappend row [expr {$field eq "power" ? $value * 1e6 : $value}]
    }
  }
  lappend lines [format "%-9s %-8s %12d %6d %11.1f %10d %8d %14.1f" {*}$row]
}
lappend lines [format "logic outside the clock network: %.1f uW" [expr {$logic_power * 1e6}]]
lappend lines "units by the power of their registers and of the clock branches that serve them alone:"
lappend lines [format "%-32s %12s %6s %11s %10s %8s %14s" unit "clock cells" live "clock power" registers clocked \
  "register power"]
set ranked {}
foreach unit [array names units] {
  if {[string match *,* $unit]} continue
  set row [list $unit]
  set total 0.0
  foreach kind {clock register} {
    foreach field {count live power} {
      set value [expr {[info exists units($unit,$kind,$field)] ? $units($unit,$kind,$field) : 0}]
      if {$field eq "power"} {
        set total [expr {$total + $value}]
        set value [expr {$value * 1e6}]
      }
      lappend row $value
    }
  }
  lappend ranked [list $total $row]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
  lappend lines [format "%-32s %12d %6d %11.1f %10d %8d %14.1f" {*}[lindex $entry 1]]
}
set channel [open $report.regions w]
puts $channel [join $lines "\n"]
close $channel

puts [format "WINDOW POWER %s: standard cells %.6f mW (sequential %.6f, combinational %.6f, clock %.6f), macros %.6f mW, activity on %.1f%% of the pins, corner %s, parasitics %s" \
  $window [expr {$cells * 1e3}] [expr {$power(Sequential) * 1e3}] [expr {$power(Combinational) * 1e3}] \
  [expr {$power(Clock) * 1e3}] [expr {$power(Macro) * 1e3}] $share $corner $parasitics]
exit 0
