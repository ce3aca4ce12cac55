# Arrivals are the late rising-edge arrivals at the sink pins from the clock port, with propagated clocks and the
# derates of the SDC, so skew here is the spread of those arrivals at one corner. In shift mode every tree hangs
# from scan_clk through its test multiplexer, and each sink is counted with the functional clock of that
# multiplexer, so the same limits apply to the same trees.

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
set mode [env_or MODE func]
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set layout [env_or LAYOUT ""]
set corner [env_or CORNER ""]
set sdc [env_or SDC constraints/$mode.sdc]
set spef [env_or SPEF ""]
set report [env_or REPORT ""]
if {$layout eq "" || ![file exists $layout]} { fail "no layout: LAYOUT='$layout'" }
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not '$corner'" }
if {![file exists $sdc]} { fail "no SDC $sdc" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

if {[string match *.v $layout]} { fail "a placed layout is needed, not a netlist" }

# design
set root_clock [dict get {func clk_core shift scan_clk} $mode]
set root_period [dict get {func 1000.0 shift 10000.0} $mode]
if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  report_wns
  set period [get_property [get_clocks $root_clock] period]
} message]} {
  fail "cannot load the design: $message"
}
if {abs($period - $root_period) > 1.0} { fail "$root_clock has a period of $period, so times are not in ps" }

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

# A test multiplexer is the cell with an input wired, through buffers or inverters at most, to a functional
# clock port. Its port names the tree, whichever clock the mode passes.
set functional_ports {clk_core clk_pp clk_reg}

proc functional_port {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 4 && [llength $net]} {incr depth} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports]} {
        set name [get_full_name $ports]
        if {$name in $::functional_ports} { return $name }
        break
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
      if {[llength $inputs] != 1} break
      set net [get_nets -quiet -of_objects $inputs]
    }
  }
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

# result: port, tree (the functional clock of the test multiplexer met, else the port) and region
proc trace {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { error "[get_full_name $pin] has no net" }
  set key [get_full_name $net]
  if {[info exists ::traced($key)]} { return $::traced($key) }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] + [llength $drivers] != 1} { error "net $key has no single driver" }
  if {[llength $ports]} {
    set port [get_full_name $ports]
    set result [list $port $port ungated]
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
    set tree [functional_port $cell]
    if {$tree ne ""} {
      if {[lindex $result 2] ne "ungated"} { error "test multiplexer [get_full_name $cell] behind a regional gate" }
      lset result 1 $tree
      set ::mux_cell($tree) [get_full_name $cell]
    }
    set region [gate_region $cell]
    if {$region ne ""} {
      if {[lindex $result 2] ne "ungated"} { error "regional gate [get_full_name $cell] behind another" }
      lset result 2 $region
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
    lassign [trace $pin] port tree region
    if {$mode eq "func" && $port ne $tree} { error "$port reaches [get_full_name $pin] on the $tree tree" }
    if {$mode eq "shift" && $port ne $root_clock} { error "$port reaches [get_full_name $pin] in shift mode" }
    if {$mode eq "shift" && $tree ni $functional_ports} {
      error "$root_clock reaches [get_full_name $pin] through no test multiplexer"
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1.0e5} {
      error "no clock arrival at [get_full_name $pin] ($late)"
    }
    lappend arrival($tree,$region) $late
    if {[info exists sram_pin($name)]} {
      lappend sram_region($tree,$region) [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
} message]} {
  fail "tracing the clock network: $message"
}

# regions
set expected {packer}
for {set link 0} {$link < 8} {incr link} { lappend expected "link $link" }
lappend expected ungated
foreach key [array names arrival] {
  lassign [split $key ,] tree region
  if {$tree eq "clk_core" && $region ni $expected} { fail "unexpected clk_core region '$region'" }
  if {$tree eq "clk_pp" && $region ne "ungated"} { fail "a regional gate on clk_pp" }
}
foreach region $expected {
  if {![info exists arrival(clk_core,$region)]} { fail "no clk_core sink in region '$region'" }
}
if {![info exists arrival(clk_pp,ungated)]} { fail "no sink on the clk_pp tree" }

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
lappend lines "clock arrival from $root_clock in $mode mode at $corner, [file tail $layout], parasitics $parasitics, in ps"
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
if {$mode eq "shift"} {
  set all_sinks {}
  foreach key [array names arrival] { lappend all_sinks {*}$arrival($key) }
  lappend lines [row $root_clock "every sink, no target" [stats $all_sinks]]
  foreach tree [lsort [array names ::mux_cell]] {
    lappend lines "$tree tree enters at test multiplexer $::mux_cell($tree)"
  }
}
foreach key [lsort [array names sram_region]] {
  lassign [split $key ,] tree region
  lappend lines "SRAM clock pins on the $tree tree in region $region: [llength $sram_region($key)]"
}
foreach key [lsort [array names arrival]] {
  lassign [split $key ,] tree region
  if {$tree ni {clk_core clk_pp}} { lappend lines "$tree tree ($region): [llength $arrival($key)] sinks, no target" }
}

set core_insertion [lindex $core 2]
set core_skew [lindex $core 4]
set pp_insertion [lindex $pp 2]
set misses {}
if {$core_insertion > $insertion_limit} { lappend misses "clk_core insertion" }
if {$core_skew > $skew_limit} { lappend misses "clk_core skew" }
if {$pp_insertion > $insertion_limit} { lappend misses "clk_pp insertion" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
lappend lines [format "TRUNK REPORT %s at %s in %s mode: clk_core insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), clk_pp insertion %.1f ps (limit %.0f)%s" \
  $verdict $corner $mode $core_insertion $insertion_limit $core_skew $skew_limit $pp_insertion $insertion_limit \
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
