# Standard-cell power of one activity window, for scripts/idle_power.sh, which runs it once a window and
# divides. The SAIF must carry activity on cell pins (scripts/saif_pins.py writes it from the simulator's).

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

set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "WINDOW POWER %s: standard cells %.6f mW (sequential %.6f, combinational %.6f, clock %.6f), macros %.6f mW, activity on %.1f%% of the pins, corner %s, parasitics %s" \
  $window [expr {$cells * 1e3}] [expr {$power(Sequential) * 1e3}] [expr {$power(Combinational) * 1e3}] \
  [expr {$power(Clock) * 1e3}] [expr {$power(Macro) * 1e3}] $share $corner $parasitics]
exit 0
