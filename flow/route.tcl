# timing at the slow corner
# With both corners loaded, the port budgets' reference pins mix the corners: on one layout this session
# read hold at -16.0 ps and setup at -3.2 ps where SS alone read +38.7 ps and +44.7 ps and FF alone +8.4 ps
# of hold, and it added 1,321 hold buffers that neither corner needed. Hold at FF was repaired in its own
# session before, and the patching stage checks it again on the extracted routes.
set ::env(CORNER) "SS"
source flow/libraries.tcl

read_db $::env(RESULTS)/route/repaired.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/hold_cells.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)
file mkdir $reports

# pin columns of the cell buffer and the other SRAMs
# An SRAM has its signal pins on M4 in one column at its west edge, and supply straps on M4 that stop 48 nm
# inside that edge. Vias dropped beside the pins stand closer than the cut and end-of-line rules allow, and
# the markers that the detailed router could not clear sat there. No V4 or V5 cut may stand within
# PIN_COLUMN_VIA_KEEPOUT west of a column, so each pin leaves on M4 and the router staggers its vias farther
# out, inside the halo. A pin level with a supply strap has no room for its own via's enclosure on the
# pin, so the keep-out leaves a gap in front of it.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(PIN_COLUMN_VIA_KEEPOUT) * $dbu)}]
set clearance [expr {round(0.048 * $dbu)}]
set columns 0
set gaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { error "route: macro [$inst getName] stands $orient, which the keep-out does not handle" }
  # y spans in the die's coordinates, from the master's shapes on M4
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        if {$orient eq "R0"} {
          set span [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        } else {
          set span [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply $span
        } elseif {[$shape xMin] == 0} {
          lappend signal $span
        } else {
          error "route: macro [$inst getName] has signal pin [$mterm getName] away from its west edge"
        }
      }
    }
  }
  # gaps in front of pins level with a strap
  set holes {}
  foreach pin $signal {
    lassign $pin low high
    foreach strap $supply {
      lassign $strap strap_low strap_high
      if {$high + $clearance > $strap_low && $low - $clearance < $strap_high} {
        lappend holes [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
        break
      }
    }
  }
  set bottom [$box yMin]
  set west [$box xMin]
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole low high
    if {$low > $bottom} {
      foreach layer {V4 V5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$west - $keepout}] $bottom $west $low
      }
    }
    set bottom [expr {max($bottom, $high)}]
  }
  foreach layer {V4 V5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$west - $keepout}] $bottom $west [$box yMax]
  }
  incr columns
  incr gaps [llength $holes]
}
puts "route: via keep-out at $columns macro pin columns, with $gaps gaps in front of pins level with a strap"

proc save_stage {stage} {
  file mkdir $::env(RESULTS)/$stage
  write_db $::env(RESULTS)/$stage/$::env(DESIGN_NAME).odb
  write_def $::env(RESULTS)/$stage/$::env(DESIGN_NAME).def
}

# layer usage and overflow from the router's final congestion table
proc congestion_table {text} {
  set table {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match "*Final congestion report*" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
      dict set table $layer [list $resource $demand [expr {$usage / 100.0}] $total]
    }
  }
  if {![dict exists $table Total]} { error "route: no congestion table in the global router's output" }
  return $table
}

proc route_globally {args} {
  file delete $::reports/route_congestion.rpt
  tee -variable text [list global_route -allow_congestion -verbose -congestion_report_file $::reports/route_congestion.rpt {*}$args]
  congestion_table $text
}

# global route
# A first route without derating measures each layer's demand. Each layer is then derated so that this
# demand would fill GLOBAL_ROUTE_LAYER_FILL percent of what remains, between 0.1 and 0.5, which leaves
# lightly used layers room for pin access and the detailed router's detours. Where the congestion map
# still shows overflow, the crowded layers are eased together, because the router moves the overflow
# between them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
tee -quiet -variable text { global_route -allow_congestion -verbose }
set fill [expr {$::env(GLOBAL_ROUTE_LAYER_FILL) / 100.0}]
set adjustment {}
set usage {}
dict for {layer figures} [congestion_table $text] {
  if {$layer eq "Total" || [lindex $figures 0] == 0} continue
  dict set usage $layer [lindex $figures 2]
  dict set adjustment $layer [expr {min(0.5, max(0.1, 1.0 - [lindex $figures 2] / $fill))}]
}

# Each round routes with the present adjustments, and every layer that overflowed in any round so far
# gives up 0.05 of its derating before the next.
proc route_until_clear {} {
  set table [route_globally]
  for {set round 1} {[lindex [dict get $table Total] 3] > 0 && $round <= 10} {incr round} {
    dict for {layer value} $::adjustment {
      if {[lindex [dict get $table $layer] 3] > 0 && $layer ni $::crowded} { lappend ::crowded $layer }
      if {$layer in $::crowded} {
        dict set ::adjustment $layer [expr {max(0.0, $value - 0.05)}]
        set_global_routing_layer_adjustment $layer [format %.2f [dict get $::adjustment $layer]]
      }
    }
    set table [route_globally]
  }
  return $table
}

dict for {layer value} $adjustment {
  set_global_routing_layer_adjustment $layer [format %.2f $value]
}

set crowded {}
set table [route_until_clear]

set summary [format "%-6s %12s %11s %9s" layer "first usage" adjustment overflow]
dict for {layer value} $adjustment {
  append summary \n [format "%-6s %11.1f%% %11.2f %9d" $layer [expr {100.0 * [dict get $usage $layer]}] $value \
    [lindex [dict get $table $layer] 3]]
}
puts $summary
set file [open $reports/route_layer_adjustment.rpt w]
puts $file $summary
close $file
set overflow [lindex [dict get $table Total] 3]
if {$overflow > 0} {
  error "route: global route leaves $overflow tracks of overflow, see $reports/route_congestion.rpt"
}

# repair on global routes
# The margins were met corner by corner before, and are restored here where the final routes took them.
# Design rules keep a share of each limit in hand for the wires to come.
proc design_rule_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps, %d design rule misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [design_rule_misses]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
# hold at SS is mended only where setup repair broke it, since the patching stage repairs FF on the routes
if {[sta::worst_slack -min] < 0} {
  repair_hold -hold_margin 0
}
detailed_placement
check_placement
# the incremental route can leave overflow that a full one clears
set overflow [lindex [dict get [route_globally -end_incremental] Total] 3]
if {$overflow > 0} {
  set overflow [lindex [dict get [route_until_clear] Total] 3]
}
if {$overflow > 0} {
  error "route: global route after repair leaves $overflow tracks of overflow, see $reports/route_congestion.rpt"
}
estimate_parasitics -global_routing
puts [format "after repair: setup %.1f ps, hold %.1f ps, %d design rule misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [design_rule_misses]]

# antennas
# The kit's technology LEF has no antenna rules and the library no diode, so this normally finds nothing.
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
  if {$antennas > 0} { error "route: $antennas antenna violations left after repair on global routes" }
}

# detailed route
# A call on a routed design keeps its sound wires and works on the markers alone. Up to seven more calls
# clear the markers, a few hundred at most, that a first route can leave stuck beside the SRAM pins and in
# pin-dense clusters; a call that clears none means pins without room, which another call does not mend.
proc route_in_detail {} {
  detailed_route -output_drc $::reports/route_drc.rpt -verbose 1
  set file [open $::reports/route_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_in_detail]
set before [expr {$violations + 1}]
for {set call 2} {$violations > 0 && $violations < 500 && $violations < $before && $call <= 8} {incr call} {
  puts "detailed route: $violations violations, call $call"
  set before $violations
  set violations [route_in_detail]
}
# Markers that stay put sit where a net's wire hugs a supply pin in a cell buffer's pin column. Those nets,
# and the nets of the same macro's pins within a reach of a marker that grows a micron each round, lose their
# wires and are routed again from their guides, which the router then plans afresh.
proc marker_nets {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::reports/route_drc.rpt]
  set text [read $file]
  close $file
  set nets {}
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  foreach {marker sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach name [regexp -all -inline {inst:[^ \t\n]+} $sources] {
      set inst [$block findInst [string range $name 5 end]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set box [$iterm getBBox]
        if {[$box xMax] < ($x0 - $reach) * $dbu || [$box xMin] > ($x1 + $reach) * $dbu} continue
        if {[$box yMax] < ($y0 - $reach) * $dbu || [$box yMin] > ($y1 + $reach) * $dbu} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
for {set call 1} {$violations > 0 && $violations < 100 && $call <= 5} {incr call} {
  set nets [marker_nets [expr {double($call)}]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "detailed route: $violations violations, [llength $nets] nets routed again"
  set violations [route_in_detail]
}
puts "detailed route: $violations violations"
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# fill every row, taps stay
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set block [ord::get_db_block]
set free 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr free [expr {[$box getDX] * [$box getDY]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { incr free [expr {-[$master getWidth] * [$master getHeight]}] }
}
if {$free != 0} {
  error "route: the rows hold [expr {$free / double([$block getDbUnitsPerMicron]) ** 2}] um2 that fill left open"
}

save_stage route
if {$violations > 0 || $antennas > 0} {
  error "route: $violations routing violations and $antennas antenna violations left, see $reports/route_drc.rpt"
}

# reports, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/route/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS)/route/$::env(DESIGN_NAME).spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_design_rules.rpt
tee -quiet -file $reports/route_wire_length.rpt { report_wire_length -summary }
puts [format "route: setup %.1f ps, hold %.1f ps, %d design rule misses, no routing or antenna violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [design_rule_misses]]
