set ::env(CORNER) "SS"
source flow/libraries.tcl

# functional patch on the released layout
# The edits come from scripts/eco_patch.py. Every cell of the released layout keeps its place: the new cells
# are placed at the centre of what they connect to and legalized with the others locked, and only the nets
# whose pins changed are routed again.
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)/functional_eco
file mkdir $reports

# The release left some cells and nets untouchable (port buffers, hold cells, the shared tie nets). The edits may
# remove or rewire them, and the flags go back on all that remains: without them, repair gave each macro pin that
# the shared ties serve a tie cell of its own (536 more cells).
set untouchable_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set untouchable_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouchable_nets [$net getName]
    $net setDoNotTouch 0
  }
}
proc restore_untouchable {} {
  foreach name $::untouchable_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
  }
  foreach name $::untouchable_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
source $::env(ECO_EDITS)
restore_untouchable

# nets left with no pin
set removed_nets 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [eco_escaped $name]] }
  if {$net eq "NULL"} continue
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "functional eco: [llength $eco_new_cells] cells added, [expr {$cells_before + [llength $eco_new_cells] - [llength [$block getInsts]]}] swept, $removed_nets nets removed"

# new registers
# Each joins the clock leaf, the scan enable and the chain of its anchor register, right behind it.
set chain_file [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[llength $line] > 3} { lappend chains $line }
}
close $chain_file

proc chain_successor {anchor} {
  foreach chain $::chains {
    set members [lrange $chain 3 end]
    set index [lsearch -exact $members $anchor]
    if {$index >= 0} { return [lindex $members [expr {$index + 1}]] }
  }
  error "functional eco: $anchor is in no scan chain"
}

# the load on a register's output that carries its chain on, through any buffers before the next scan input
proc chain_load {from to} {
  set from_net [[$from findITerm QN] getNet]
  if {$to ne ""} {
    set load [chain_trace [$to findITerm SI] $from_net]
    if {$load ne ""} { return $load }
    error "functional eco: no path of buffers from [$from getName] to [$to getName]"
  }
  foreach bterm [$::block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [chain_trace [[$iterm getInst] findITerm A] $from_net]
        if {$load ne ""} { return $load }
      }
    }
  }
  error "functional eco: the chain after [$from getName] reaches no scan output"
}

proc chain_trace {pin from_net} {
  while {[$pin getNet] ne $from_net} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set pin [$driver findITerm A]
  }
  return $pin
}

set behind {}
set added_to_chains 0
foreach pair $eco_new_registers {
  lassign $pair name anchor_name
  set register [eco_inst $name]
  set anchor [eco_inst $anchor_name]
  foreach pin {CLK SE} {
    [$register findITerm $pin] connect [[$anchor findITerm $pin] getNet]
  }
  # the new register goes behind the anchor and any register already added behind it
  set last $anchor
  while {[dict exists $::behind [$last getName]]} { set last [$block findInst [dict get $::behind [$last getName]]] }
  set successor_name [chain_successor [$last getName]]
  set successor [expr {$successor_name eq "" ? "" : [$block findInst $successor_name]}]
  set load [chain_load $last $successor]
  $load disconnect
  $load connect [[$register findITerm QN] getNet]
  [$register findITerm SI] connect [[$last findITerm QN] getNet]
  dict set ::behind [$last getName] [$register getName]
  set updated {}
  foreach chain $chains {
    set members [lrange $chain 3 end]
    set index [lsearch -exact $members [$last getName]]
    if {$index >= 0} {
      set members [linsert $members [expr {$index + 1}] [$register getName]]
      set chain [list [lindex $chain 0] [lindex $chain 1] [llength $members] {*}$members]
    }
    lappend updated $chain
  }
  set chains $updated
  incr added_to_chains
}
file mkdir $::env(RESULTS)/cts
set chain_file [open $::env(RESULTS)/cts/chains.txt w]
foreach chain $chains { puts $chain_file $chain }
close $chain_file
puts "functional eco: $added_to_chains registers added to the scan chains"

# placement
# A new cell starts at the centre of the placed cells on its nets, and cells that see only new cells follow
# theirs over a few rounds. Legalization then moves the new cells alone.
set new_cells [lmap name $eco_new_cells { eco_inst $name }]
proc neighbours_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $::placed $cell]} continue
      lassign [dict get $::placed $cell] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set released {}
set origins {}
foreach inst [dict keys $placed] {
  dict set origins $inst [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  set centres {}
  foreach inst $new_cells {
    set centre [neighbours_centre $inst]
    if {$centre ne ""} { dict set centres $inst $centre }
  }
  dict for {inst centre} $centres { dict set placed $inst $centre }
}
set unplaced 0
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { incr unplaced; continue }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
if {$unplaced} { error "functional eco: $unplaced new cells connect to no placed cell" }
# Legalized straight from those centres, the 1,227 cells of the first patch stood within 10 um of their centres
# and left 880 tracks of overflow to the incremental global route and 4,500 violations to the first detailed
# route pass. Spread by the placer to the floorplan's density, they moved up to 59 um and setup at SS fell to
# -447 ps. The placer now spreads them to a local density of ECO_PLACE_DENSITY, with every cell of the release
# locked.
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0

# repair of the new logic
# The patch's gates come at the sizes that synthesis chose, before any wire. The repair works on them alone:
# the released cells and their nets are untouchable until the patch is placed.
set patch_cells [dict create {*}[concat {*}[lmap inst $new_cells { list $inst 1 }]]]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells $inst]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
puts [format "functional eco: setup %.1f ps before the repair, placement estimate" [sta::worst_slack -max]]
set instances_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN)
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
restore_untouchable
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $origins $inst]} { lappend new_cells $inst }
}
puts [format "functional eco: setup %.1f ps after the repair, %d cells added by it" [sta::worst_slack -max] \
  [expr {[llength [$block getInsts]] - $instances_before}]]
detailed_placement
check_placement
foreach inst $released { $inst setPlacementStatus PLACED }
set moved_cells 0
dict for {inst origin} $origins {
  if {[$inst getLocation] ne $origin} { incr moved_cells }
}
if {$moved_cells} { error "functional eco: placement moved $moved_cells cells of the released layout" }
set largest 0.0
foreach inst $new_cells {
  if {![dict exists $placed $inst]} continue
  set box [$inst getBBox]
  lassign [dict get $placed $inst] x y
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "functional eco: [llength $new_cells] new cells legalized, largest move from the centre of their nets %.1f um" $largest]

# routing of the changed nets
set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [eco_escaped $name]] }
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
  }
}
foreach pair $eco_new_registers {
  foreach pin {SI QN CLK SE} {
    set net [[[eco_inst [lindex $pair 0]] findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "functional eco: $rerouted nets routed again"

proc route_in_detail {} {
  detailed_route -output_drc $::reports/drc.rpt -verbose 1
  set file [open $::reports/drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_in_detail]
for {set call 2} {$violations > 0 && $violations < 200 && $call <= 4} {incr call} {
  puts "functional eco: detailed route left $violations violations, call $call"
  set violations [route_in_detail]
}
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set violations [route_in_detail]
  set antennas [check_antennas -report_file $reports/antennas.rpt]
}
puts "functional eco: detailed route: $violations violations, $antennas antenna violations"

# The clock tree of the release is frozen: its gates and buffers keep their places through the repair
# stage that follows, whose legalization moved one clock gate by 54 nm in the first patch.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      [$iterm getInst] setPlacementStatus FIRM
      incr clock_cells
    }
  }
}
puts "functional eco: $clock_cells clock tree cells held in place"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
file mkdir $::env(RESULTS)/route
write_db $::env(RESULTS)/route/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS)/route/$::env(DESIGN_NAME).def
if {$violations > 0 || $antennas > 0} {
  error "functional eco: $violations routing violations and $antennas antenna violations left, see $reports/drc.rpt"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/functional_eco_SS.spef
read_spef $reports/functional_eco_SS.spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
puts [format "functional eco: setup %.1f ps, hold %.1f ps at SS, extracted" [sta::worst_slack -max] [sta::worst_slack -min]]
