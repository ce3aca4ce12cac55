source flow/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# frozen outline
# The die and core were sized at RTL freeze (specification, Floorplan). The cell and macro area of this
# netlist is reported against them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% used), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel $::env(MACRO_CHANNEL)

# descriptor stages
# The two clk_pp stages are found from the ports: stage 1 loads pp_in_*, stage 2 drives pp_out_*. Each
# stage is held in a strip along its own edge over the east two thirds, so the 545 wires between them
# cross the core once.
proc through_buffers {iterm direction} {
  set found {}
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [list $inst]
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $cell] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return {}
  }
  foreach other [$inst getITerms] {
    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
    if {$direction eq "out" && [$other isOutputSignal]} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[through_buffers $load out] }
      }
    } elseif {$direction eq "in" && [$other isInputSignal]} {
      foreach driver [[$other getNet] getITerms] {
        if {[$driver isOutputSignal]} { lappend found {*}[through_buffers $driver in] }
      }
    }
  }
  return $found
}

set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match pp_in_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend stage1 {*}[through_buffers $iterm out] }
    }
  } elseif {[string match pp_out_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend stage2 {*}[through_buffers $iterm in] }
    }
  }
}
set stage1 [lsort -unique $stage1]
set stage2 [lsort -unique $stage2]

# strip height for the scan flops that the stage will hold, at DESCRIPTOR_STRIP_UTILIZATION
set strip_left [expr {$core_left + ($core_right - $core_left) / 3.0}]
set strip_height 0.0
foreach stage [list $stage1 $stage2] {
  if {![llength $stage]} { error "floorplan: no flops found for a descriptor stage" }
  set area 0.0
  foreach inst $stage {
    set master [$inst getMaster]
    set area [expr {$area + 1.3 * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set height [expr {$area / (($core_right - $strip_left) * $::env(DESCRIPTOR_STRIP_UTILIZATION) / 100.0)}]
  set strip_height [expr {max($strip_height, $row_height * max(8, ceil($height / $row_height)))}]
}

# macros
# Every macro has its pins on the west edge on M4, so only R0 and MX are used and each column of macros
# has a channel of logic on its west side.
# A vertical M5 track that crosses a macro's M4 pin column leaves the router no legal via onto the pins, so
# each macro's pin column (24 nm wide, half an M5 pitch, at its west edge) is centred between two M5 tracks.
proc m5_track {} {
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set xs [$grid getGridX]
  list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

proc macro_box {name orientation x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [m5_track] origin step
  set want [expr {round($x * $dbu)}]
  set phase [expr {$origin + $step / 4}]
  set want [expr {$want + (($phase - $want) % $step + $step) % $step}]
  place_macro -macro_name $name -orientation $orientation -location [list [expr {$want / double($dbu)}] $y]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  if {([$box xMin] - $phase) % $step != 0} {
    error "floorplan: $name west edge [expr {[$box xMin] / double($dbu)}] is not between two M5 tracks"
  }
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc macro_height {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[[[[ord::get_db_block] findInst $name] getMaster] getHeight] / double($dbu)}
}

proc masters_of {cell} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} { lappend names [$inst getName] }
  }
  lsort -dictionary $names
}

set srams_128 [masters_of fakeram_256x128]
set srams_64 [masters_of fakeram_256x64]
set regfiles [masters_of fakeregfile_128x64]
set mask_sram [lsearch -inline -glob $srams_64 *spray*]
set ctx_sram [lsearch -inline -not -glob $srams_64 *spray*]
if {[llength $srams_128] != 2 || [llength $srams_64] != 2 || [llength $regfiles] != 8 || $mask_sram eq ""} {
  error "floorplan: expected REM0, REM1, CTX, MASK and eight CB macros, found $srams_128 $srams_64 $regfiles"
}
lassign $srams_128 rem0_sram rem1_sram

# macros in the east two thirds keep clear of the descriptor strips
set low [expr {$core_bottom + $strip_height + $halo}]
set high [expr {$core_top - $strip_height - $halo}]
set gap [expr {2 * $halo}]

# packer: REM0 against the north edge and REM1 against the south edge, each behind a channel of the
# aligner, east of the dequeue stage
set x [expr {$core_left + $channel}]
set box [macro_box $rem0_sram R0 $x [expr {$core_top - $halo - [macro_height $rem0_sram]}]]
set x [expr {[lindex $box 2] + $channel}]
set box [macro_box $rem1_sram MX $x [expr {$core_bottom + $halo}]]
set x [expr {[lindex $box 2] + $channel}]

# CTX on top of the first cell buffer column, facing the end of the aligner
set ctx_box [macro_box $ctx_sram R0 $x [expr {$high - [macro_height $ctx_sram]}]]

# cell buffer: bank 0 over bank 1 of each 64-bit lane, back to back, one column a lane behind a channel
# that holds the lane's write and read registers. The pair of lane 0 sits under CTX and the pair of lane 1
# under MASK, against the south strip; lanes 2 and 3 are centred. The two macros of a pair keep two M4
# tracks between them, since placement snaps each to its pin tracks.
# Both banks of every lane are read each cycle, and each lane's 128 read bits cross the columns east of it.
# Over a macro only M6 runs east-west, and with MASK on the last column some 1,600 nets crossed it, too
# many for M6 alone to route. MASK therefore tops lane 1, which only lane 0's read bits cross, and the
# columns of lanes 2 and 3 leave M2 and M4 open above and below them.
set column_right [lindex $ctx_box 2]
set regfile_height [macro_height [lindex $regfiles 0]]
foreach lane {0 1 2 3} {
  set bank0 [lindex $regfiles $lane]
  set bank1 [lindex $regfiles [expr {$lane + 4}]]
  if {$lane == 0 || $lane == 1} {
    set bottom $low
  } else {
    set bottom [expr {($low + $high) / 2.0 - $regfile_height}]
  }
  set lower [macro_box $bank1 MX $x $bottom]
  set upper [macro_box $bank0 R0 $x [expr {[lindex $lower 3] + 0.096}]]
  set column_right [expr {max($column_right, [lindex $upper 2])}]
  if {$lane == 1} {
    set mask_box [macro_box $mask_sram R0 $x [expr {$high - [macro_height $mask_sram]}]]
    set column_right [expr {max($column_right, [lindex $mask_box 2])}]
  }
  set x [expr {$column_right + $channel}]
}

if {$x > $core_right - 0.2 * ($core_right - $core_left)} {
  error "floorplan: the macros leave under a fifth of the core for the gearbox column"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs
# A hard blockage of one halo around each macro keeps cells off its pin edge and its supply pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# pins
proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

set_io_pin_constraint -region left:* -pin_names [port_names dq_*]

set band [expr {$die_height / 8.0}]
for {set link 0} {$link < 8} {incr link} {
  set top [expr {(8 - $link) * $band}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$top - $band}] $top] \
    -pin_names [port_names link${link}_*]
}

set south_west [format "bottom:%.3f-%.3f" [expr {0.04 * $die_width}] [expr {0.32 * $die_width}]]
set_io_pin_constraint -region $south_west \
  -pin_names [port_names {reg_* clk_core clk_pp clk_reg scan_clk rst_* scan_mode scan_en scan_in* scan_out*}]

set east_two_thirds [format "%.3f-%.3f" [expr {$die_width / 3.0}] $die_width]
set_io_pin_constraint -region top:$east_two_thirds -pin_names [port_names pp_in_*]
set_io_pin_constraint -region bottom:$east_two_thirds -pin_names [port_names pp_out_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2.0

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# descriptor strips
foreach {name stage edge} [list descriptor_stage1 $stage1 north descriptor_stage2 $stage2 south] {
  if {$edge eq "north"} {
    set box [list $strip_left [expr {$core_top - $strip_height}] $core_right $core_top]
  } else {
    set box [list $strip_left $core_bottom $core_right [expr {$core_bottom + $strip_height}]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $stage { $group addInst $inst }
  puts [format "%s: %d flops in %.2f x %.2f um" $name [llength $stage] [expr {$core_right - $strip_left}] $strip_height]
}

# power grid
source $::env(PDN_TCL)

file mkdir $::env(RESULTS)/floorplan
write_db $::env(RESULTS)/floorplan/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS)/floorplan/$::env(DESIGN_NAME).def

# scan flops
source flow/scan_swap.tcl

file mkdir $::env(RESULTS)/scan_swap
write_db $::env(RESULTS)/scan_swap/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS)/scan_swap/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS)/scan_swap/$::env(DESIGN_NAME).v
