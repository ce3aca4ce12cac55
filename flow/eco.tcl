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

# routed layout in shift mode, fast corner
read_db $::env(RESULTS)/route/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Without the extraction rules, global-route estimates read shift hold 17 ps better than extraction.
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)/eco
file mkdir $reports
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
puts [format "eco: shift hold at FF before the edits %.1f ps" [sta::worst_slack -min]]

# placement and connections before the edits
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { set nets_before([$net getName]) [net_pins $net] }
}

# port buffers
# A port whose net reaches any cell other than a buffer gets a buffer of its own between it and every load
# (inputs) or between the driver and the port (outputs).
proc is_buffer {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}
}
proc bare_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    foreach iterm [$net getITerms] {
      if {![is_buffer [[$iterm getInst] getMaster]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}
set port_buffers {}
foreach bterm [bare_ports] {
  set port [$bterm getName]
  regsub -all {[^A-Za-z0-9_]} $port _ suffix
  set names [list -buffer_name eco_port_buffer_$suffix -net_name eco_port_net_$suffix]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] {*}$names]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $port] {*}$names]
  }
  lappend port_buffers $port [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
}
puts "eco: port buffers (port, cell): $port_buffers"
estimate_parasitics -global_routing

# hold in shift mode
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -global_routing
puts [format "eco: shift hold at FF after repair %.1f ps on global routes" [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $reports/shift_FF_hold_global.rpt

# the repair must leave every port buffered
set bare [bare_ports]
if {[llength $bare] > 0} {
  error "eco: ports without a buffer after repair: [lmap bterm $bare {$bterm getName}]"
}

detailed_placement
check_placement

# wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists nets_before($name)] || $nets_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists cells_before($inst_name)] || $cells_before($inst_name) ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# detailed route
# As in the routing stage, up to two more calls clear a few markers left beside the SRAM pins.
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

# shift hold on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/eco/$::env(DESIGN_NAME)_FF_shift.spef
read_spef $::env(RESULTS)/eco/$::env(DESIGN_NAME)_FF_shift.spef
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $reports/shift_FF_hold.rpt
puts [format "eco: shift hold at FF extracted %.1f ps" [sta::worst_slack -min]]
