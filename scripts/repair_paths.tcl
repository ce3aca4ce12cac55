# Repair buffers of a layout by the path group and end class of the worst setup path through each, at one
# corner. LAYOUT, CORNER, SDC, SPEF (may be empty) and REPORT come from the environment. The report lists a
# row a buffer and a summary table; a buffer without any timed path through it is counted as untimed.

proc fail {text} {
  puts "REPAIR PATHS FAIL: $text"
  exit 2
}
foreach name {LAYOUT CORNER SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[catch { source [file join [file dirname [info script]] load_layout.tcl] } message]} {
  fail "cannot load the layout: $message"
}

proc repair_class {name} {
  if {[regexp {^(rebuffer|clone|gate_clone|buffer|split)\d+$} $name]} { return "timing repair" }
  if {[regexp {^(load_slew|max_cap|max_length|fanout|wire)\d+$} $name]} { return "design repair" }
  return ""
}

proc end_class {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell]} { return "SRAM [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]" }
  if {[string match ICG* $cell]} { return "clock gate enable" }
  return "register [get_property $pin lib_pin_name]"
}

set rows {}
set summary [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set class [repair_class $name]
  if {$class eq ""} continue
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set paths [find_timing_paths -through $output -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    set key [list $class untimed - -]
    lappend rows [list $name $class untimed - - -]
  } else {
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "" ? "max delay" : [get_name $clock]}]
    set slack [get_property $path slack]
    set end [end_class [get_property $path endpoint]]
    set band [expr {$slack < 50 ? "under 50 ps" : ($slack < 150 ? "50 to 150 ps" : "150 ps or more")}]
    set key [list $class $group $end $band]
    lappend rows [list $name $class $group $end [format %.1f $slack] [get_full_name [get_property $path endpoint]]]
  }
  dict incr summary $key
}
if {![llength $rows]} { fail "no repair buffers found in $layout" }

set file [open $::env(REPORT) w]
puts $file "repair buffers of $layout at $corner, [llength $rows] in all, parasitics $parasitics"
puts $file [format "%-15s %-10s %-28s %-16s %s" class group "end" "setup slack" buffers]
foreach key [lsort [dict keys $summary]] {
  lassign $key class group end band
  puts $file [format "%-15s %-10s %-28s %-16s %d" $class $group $end $band [dict get $summary $key]]
}
puts $file ""
foreach row $rows { puts $file [join $row "  "] }
close $file
puts "REPAIR PATHS: [llength $rows] buffers, report in $::env(REPORT)"
