source flow/libraries.tcl

# setup at the slow corner, then hold at the fast one, each in a session of its own
# Port budgets count from the mean clock arrival of the corners in the session. With both corners loaded,
# that reference lies about 10 ps late at the fast corner, and input paths look that much safer than
# sign-off finds them, one corner at a time.
if {$corner eq "SS" && ![info exists ::env(MODE)]} {
  read_db $::env(RESULTS)/cts/$::env(DESIGN_NAME).odb
} else {
  read_db $::env(RESULTS)/route/repaired.odb
}
set ::clock_tree_built 1
# the shift session repairs hold of shift-mode paths (port holds, and paths between domains that share
# scan_clk in shift), after the functional repairs
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(SDC_FILE)}]
source $platform/setRC.tcl
# Global-route estimates alone read shift hold 17 ps better than extraction of the routed layout, so the
# estimates follow the extraction rules.
source $::env(ESTIMATE_HOOK)
estimate_like_extraction $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
source flow/hold_cells.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Setup repair may take out any buffer, and took one port's buffer that sign-off asks for, so the nets at
# the ports stay as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

global_route -allow_congestion
estimate_parasitics -global_routing
puts [format "%s %s on global routes: setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
if {$mode eq "func" && $corner eq "SS"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
  repair_hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
}
detailed_placement
check_placement
estimate_parasitics -global_routing
puts [format "%s %s after repair: setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

file mkdir $::env(RESULTS)/route
write_db $::env(RESULTS)/route/repaired.odb
