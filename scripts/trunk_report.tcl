# Arrivals are the late rising-edge arrivals at the sink pins from the clock port, with propagated clocks and the
# derates of the SDC, so skew here is the spread of those arrivals at one corner.

set insertion_limit 350.0
set skew_limit 80.0

proc fail {text} {
  puts "TRUNK REPORT FAIL: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
set layout [env_or LAYOUT ""]
set corner [env_or CORNER ""]
set sdc [env_or SDC constraints/func.sdc]
set spef [env_or SPEF ""]
set report [env_or REPORT ""]
if {$layout eq "" || ![file exists $layout]} { fail "no layout: LAYOUT='$layout'" }
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not '$corner'" }
if {![file exists $sdc]} { fail "no SDC $sdc" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

if {[string match *.v $layout]} { fail "a placed layout is needed, not a netlist" }

# design
if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  report_wns
  set period [get_property [get_clocks clk_core] period]
} message]} {
  fail "cannot load the design: $message"
}
if {abs($period - 1000.0) > 1.0} { fail "clk_core has a period of $period, so times are not in ps" }

# sinks: register clock pins and the SRAMs' clock pins
set sinks [all_registers -clock_pins]
set srams 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $macro_names} continue
  incr srams
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
      set sram_pin([get_full_name $pin]) 1
    }
  }
}
if {![llength $sinks]} { fail "no register clock pin" }
if {$srams != 12 || ![array exists sram_pin]} { fail "$srams SRAMs with [array size sram_pin] clock pins, expected 12" }
foreach cell [all_registers -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} { set register_cell([get_full_name $cell]) 1 }
}

# regional gates by name, on ICG masters
proc gate_region {cell} {
  if {![string match ICG* [get_property $cell ref_name]]} { return "" }
  set name [get_full_name $cell]
  if {[regexp {gate_packer} $name]} { return packer }
  if {[regexp {g_link_gate\\?\[([0-9]+)\\?\]} $name -> link]} { return "link $link" }
  return ""
}

# Each sink is traced back through buffers, inverters, leaf clock gates and the test multiplexer, following the
# inputs that carry a clock, to its port. The first regional gate met names the region.
proc clock_inputs {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} { lappend found $pin }
  }
  if {![llength $found]} { error "[get_full_name $cell] ([get_property $cell ref_name]) drives a clock from no clock" }
  return $found
}

proc trace {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { error "[get_full_name $pin] has no net" }
  set key [get_full_name $net]
  if {[info exists ::traced($key)]} { return $::traced($key) }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] + [llength $drivers] != 1} { error "net $key has no single driver" }
  if {[llength $ports]} {
    set result [list [get_full_name $ports] ungated]
  } else {
    set cell [get_cells -of_objects $drivers]
    if {[info exists ::register_cell([get_full_name $cell])]} {
      error "register [get_full_name $cell] ([get_property $cell ref_name]) drives a clock"
    }
    set results [lsort -unique [lmap input [clock_inputs $cell] { trace $input }]]
    if {[llength $results] != 1} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) joins clocks from [join $results {, }]"
    }
    set result [lindex $results 0]
    set region [gate_region $cell]
    if {$region ne ""} {
      if {[lindex $result 1] ne "ungated"} { error "regional gate [get_full_name $cell] behind another" }
      set result [list [lindex $result 0] $region]
      set ::gate_cell($region) [get_full_name $cell]
    }
  }
  set ::traced($key) $result
  return $result
}

if {[catch {
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    lassign [trace $pin] port region
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1.0e5} {
      error "no clock arrival at [get_full_name $pin] ($late)"
    }
    lappend arrival($port,$region) $late
    if {[info exists sram_pin($name)]} { lappend sram_region($port,$region) [get_property [get_cells -of_objects $pin] ref_name] }
  }
} message]} {
  fail "tracing the clock network: $message"
}

# regions
set expected {packer}
for {set link 0} {$link < 8} {incr link} { lappend expected "link $link" }
lappend expected ungated
foreach key [array names arrival] {
  lassign [split $key ,] port region
  if {$port eq "clk_core" && $region ni $expected} { fail "unexpected clk_core region '$region'" }
  if {$port eq "clk_pp" && $region ne "ungated"} { fail "a regional gate on clk_pp" }
}
foreach region $expected {
  if {![info exists arrival(clk_core,$region)]} { fail "no clk_core sink in region '$region'" }
}
if {![info exists arrival(clk_pp,ungated)]} { fail "no sink on clk_pp" }

# table
proc stats {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $low $high $mean [expr {$high - $low}]
}

proc row {label gate values} {
  lassign $values count low high mean skew
  format "%-12s %-46s %6d %7.1f %7.1f %7.1f %7.1f" $label $gate $count $low $high $mean $skew
}

set lines {}
lappend lines "clock arrival at $corner, [file tail $layout], parasitics $parasitics, in ps"
lappend lines [format "%-12s %-46s %6s %7s %7s %7s %7s" region gate sinks min max mean skew]
set all_core {}
foreach region $expected {
  set times $arrival(clk_core,$region)
  lappend all_core {*}$times
  set gate [expr {[info exists ::gate_cell($region)] ? $::gate_cell($region) : "-"}]
  lappend lines [row $region $gate [stats $times]]
}
set core [stats $all_core]
set pp [stats $arrival(clk_pp,ungated)]
lappend lines [row "clk_core" "all flops and SRAM pins" $core]
lappend lines [row "clk_pp" "all flops" $pp]
foreach key [lsort [array names sram_region]] {
  lassign [split $key ,] port region
  lappend lines "SRAM clock pins on $port in region $region: [llength $sram_region($key)]"
}
foreach key [lsort [array names arrival]] {
  lassign [split $key ,] port region
  if {$port ni {clk_core clk_pp}} { lappend lines "$port ($region): [llength $arrival($key)] sinks, no target" }
}

set core_insertion [lindex $core 2]
set core_skew [lindex $core 4]
set pp_insertion [lindex $pp 2]
set misses {}
if {$core_insertion > $insertion_limit} { lappend misses "clk_core insertion" }
if {$core_skew > $skew_limit} { lappend misses "clk_core skew" }
if {$pp_insertion > $insertion_limit} { lappend misses "clk_pp insertion" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
lappend lines [format "TRUNK REPORT %s at %s: clk_core insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), clk_pp insertion %.1f ps (limit %.0f)%s" \
  $verdict $corner $core_insertion $insertion_limit $core_skew $skew_limit $pp_insertion $insertion_limit \
  [expr {[llength $misses] ? "; missed: [join $misses {, }]" : ""}]]

set text [join $lines "\n"]
puts $text
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel $text
  close $channel
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
