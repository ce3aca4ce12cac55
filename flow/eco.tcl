source flow/libraries.tcl

# functional slack of one layout, extracted
# Setup is judged at SS and hold at FF, on the routed layout and on the patched one. The patched layout's
# session fails when its slack is negative and worse than before.
if {[info exists ::env(ECO_CHECK)]} {
  set stage $::env(ECO_CHECK)
  read_db $::env(RESULTS)/$stage/$::env(DESIGN_NAME).odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set check_dir $::env(RESULTS)/eco/check
  file mkdir $check_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $check_dir/${stage}_$corner.spef
  read_spef $check_dir/${stage}_$corner.spef

  set check [expr {$corner eq "FF" ? "hold" : "setup"}]
  set slack [sta::worst_slack [expr {$corner eq "FF" ? "-min" : "-max"}]]
  set file [open $check_dir/${stage}_$corner.slack w]
  puts $file $slack
  close $file
  report_checks -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -group_path_count 5 -digits 1 \
    > $check_dir/${stage}_${corner}_paths.rpt

  if {$stage eq "eco"} {
    set file [open $check_dir/route_$corner.slack]
    set before [string trim [read $file]]
    close $file
    puts [format "eco: functional %s at %s %.1f ps before, %.1f ps after" $check $corner $before $slack]
    if {$slack < 0 && $slack < $before} {
      error "eco: functional $check at $corner got worse, from $before to $slack ps"
    }
  }
  exit
}

# routed layout, one mode and corner a session, each on the result of the one before
# Three rounds: FF, SS, then FF again (ECO_ROUND 1 to 3). The first session, shift mode at FF in round 1, reads
# the routed layout.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "shift"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set first [expr {$round == 1 && $mode eq "shift"}]
read_db $::env(RESULTS)/[expr {$first ? "route" : "eco"}]/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Without the extraction rules, global-route estimates read shift hold 17 ps better than extraction.
source $::env(ESTIMATE_HOOK)
estimate_like_extraction $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)/eco
file mkdir $reports
set block [ord::get_db_block]

# port buffers
# Every port net must reach a buffer alone. Placement buffers each port and the routing stage keeps those
# nets, so a bare port here is a fault of the earlier stages, not something to patch.
proc is_buffer {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}
}
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
  foreach iterm [$net getITerms] {
    if {![is_buffer [[$iterm getInst] getMaster]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare]} { error "eco: ports without a buffer: $bare" }

# Hold repair sized the scan_in port buffers into delay cells, whose long nets then broke the slew limit at
# sign-off (427 ps against 320), so the port buffers keep their cells and hold cells go after them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

# hold on extracted parasitics
# A shift session sees no functional setup, so the repair pads only ends that miss on the extracted routes,
# aiming each a small margin past zero. Repairs on global-route estimates padded up to 2,300 nets whose extracted hold had
# met, functional input paths among them, and cost 29 ps of functional setup at SS. The functional session
# then does the same for the functional ends, which the routing stage repaired on estimates.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/${mode}_${corner}_routed.spef
read_spef $reports/${mode}_${corner}_routed.spef
puts [format "eco: %s hold at %s extracted before the edits %.1f ps" $mode $corner [sta::worst_slack -min]]
source $::env(ROUTED_REPAIR_HOOK)
# the delay cells serve hold repair alone, as in the earlier stages (flow/hold_cells.tcl)
unset_dont_use $::env(HOLD_DELAY_CELLS)
# The last session, functional mode at SS, also restores setup. Shift-mode hold at FF takes delay on the
# link_ready inputs, whose functional budget is the tightest (setup +67.0 before, +33.6 after, on one layout),
# and its hold cells stay while setup is repaired around them.
set setup_margin 0
if {$mode eq "func" && $corner eq "SS"} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}
# The last round only adds cells: a cell that the SS round placed to mend a slew and that became a delay cell here
# drove a scan input at 504 ps at SS, against the limit of 320.
set held {}
if {$round == 3} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
repair_hold_on_routes $::env(ECO_HOLD_THRESHOLD) $::env(ECO_HOLD_MARGIN) $platform/rcx_patterns.rules $setup_margin
foreach inst $held { $inst setDoNotTouch 0 }
set_dont_use $::env(HOLD_DELAY_CELLS)

# slew at SS
# Delay cells that the FF sessions put before a pair of cell-buffer write-data pins drove them at 334 to 428 ps
# at SS against the limit of 320 (13 pins at sign-off). The SS sessions mend slew and capacitance with the
# delay cells kept, so that the mend buffers after them: resizing them instead cost 14 ps of hold at FF.
if {$corner eq "SS"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  # Case analysis holds scan_en still in both modes, so the timer gives its tree no slew, while sign-off
  # judges it: two of its pins read 321.0 ps against 320. The repair sees the tree with the case lifted.
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_limits_on_routes $platform/rcx_patterns.rules $::env(ECO_LIMIT_MARGIN)
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $scan_enable
}

# detailed route
# The repair routes its own changes. One more call on the routed layout works on any markers left and
# writes their report, and up to two more clear a few left beside the SRAM pins.
proc route_in_detail {} {
  detailed_route -output_drc $::reports/drc.rpt -verbose 1
  set file [open $::reports/drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_in_detail]
for {set call 2} {$violations > 0 && $violations < 100 && $call <= 3} {incr call} {
  puts "eco: detailed route left $violations violations, call $call"
  set violations [route_in_detail]
}
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "eco: detailed route: $violations violations, $antennas antenna violations"

# fill, supplies and the patched layout
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
file mkdir $::env(RESULTS)/eco
write_db $::env(RESULTS)/eco/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS)/eco/$::env(DESIGN_NAME).def
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations routing violations and $antennas antenna violations left, see $reports/drc.rpt"
}

# hold on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/eco/$::env(DESIGN_NAME)_${corner}_$mode.spef
read_spef $::env(RESULTS)/eco/$::env(DESIGN_NAME)_${corner}_$mode.spef
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $reports/${mode}_${corner}_hold.rpt
puts [format "eco: %s hold at %s extracted %.1f ps" $mode $corner [sta::worst_slack -min]]
