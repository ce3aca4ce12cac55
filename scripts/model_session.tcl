# One timing session for scripts/model_session.py: the flat block from its netlist, SPEF and SDC (through
# load_layout.tcl), with the Tcl of CHANGE applied, then for each input of PORTS the latest required time of its
# earliest arrival, rising and falling, with the endpoint that sets it, against the clock edge at the clock port as in
# port_timing.tcl; and the timing model written in the same session to OUTPUT.
proc fail {text} {
  puts "MODEL SESSION FAIL: $text"
  exit 2
}
foreach name {DESIGN_NAME LAYOUT CORNER SDC PORTS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[catch { source [file join [file dirname [info script]] load_layout.tcl] } message]} {
  fail "cannot load the design: $message"
}
if {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""} {
  if {[catch { eval $::env(CHANGE) } message]} { fail "the change failed: $message" }
  puts "model session: change applied: $::env(CHANGE)"
}

foreach port $::env(PORTS) {
  if {[llength [get_ports -quiet $port]] != 1} { fail "no port $port" }
  foreach edge {rise fall} {
    set best ""
    foreach path [find_timing_paths -from [get_ports $port] -${edge}_from [get_ports $port] -path_delay min \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set points [get_property $path points]
      # required time less the data delay from the port, so that the port's own arrival drops out
      set value [expr {[get_property $path required] - ([get_property $path arrival] \
                                                         - [get_property [lindex $points 0] arrival])}]
      if {$best eq "" || $value > $best} {
        set best $value
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$best eq ""} { fail "no hold path from $port ($edge)" }
    puts [format "FLAT\t%s\t%s\t%.2f\t%s" $port $edge $best $endpoint]
  }
}
write_timing_model -library_name $::env(DESIGN_NAME)_session -cell_name $::env(DESIGN_NAME) $::env(OUTPUT)
puts "model session: model written to $::env(OUTPUT)"
