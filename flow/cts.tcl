# libraries at both corners
# The SRAMs have a typical view only, which serves both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners ss ff
foreach {corner name} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(RESULTS)/detailed_place/$::env(DESIGN_NAME).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results $::env(RESULTS)/cts
file mkdir $results

proc save_step {name} {
  write_db $::results/$name.odb
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  set count [llength $iterms]
  list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

# clock sources
# Each clock port reaches its input buffer and then exactly one cell, its test multiplexer, whose output is
# the root of the tree.
proc root_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set cells [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set net [[[lindex $cells 0] findITerm Y] getNet]
    set cells [lsort -unique [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]]
  }
  if {[llength $cells] != 1} { error "cts: $port reaches [llength $cells] cells, not its multiplexer alone" }
  set cell [lindex $cells 0]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { return [list $cell [$iterm getNet]] }
  }
  error "cts: the multiplexer of $port drives nothing"
}
lassign [root_net clk_core] core_mux core_root
lassign [root_net clk_pp] pp_mux pp_root
lassign [root_net clk_reg] reg_mux reg_root

# regional gates and their enable flops
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^u_gate_packer\.} $name]} {
    set gate(packer) $inst
  } elseif {[regexp {^g_link_gate\\\[([0-9]+)\\\]\.u_gate_link\.} $name -> link]} {
    set gate($link) $inst
  }
}
set regions {packer 0 1 2 3 4 5 6 7}
foreach region $regions {
  if {![info exists gate($region)]} { error "cts: no regional gate for $region" }
  if {[[[$gate($region) findITerm CLK] getNet] getName] ne [$core_root getName]} {
    error "cts: the $region gate [$gate($region) getName] is not on the clk_core root"
  }
  # the scan flop has QN only, so an inverter, and perhaps a repair buffer, stand between flop and gate
  set flop [[driver_of [[$gate($region) findITerm ENA] getNet]] getInst]
  set enable_path($region) {}
  while {[regexp {^(BUF|INV)} [[$flop getMaster] getName]]} {
    lappend enable_path($region) $flop
    set flop [[driver_of [[$flop findITerm A] getNet]] getInst]
  }
  if {![string match *enable_q* [$flop getName]]} {
    error "cts: the $region gate's enable comes from [$flop getName], not from its enable flop"
  }
  set enable_flop($region) $flop
  set region_net($region) [[$gate($region) findITerm GCLK] getNet]
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked far ahead of the flops, so every SRAM clock pin
# leaves the network now and joins a leaf of its region's tree once the trees stand.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set region ""
    if {$net eq $core_root} {
      set region ungated
    } else {
      foreach name $regions {
        if {$net eq $region_net($name)} { set region $name }
      }
    }
    if {$region eq ""} continue
    lappend sram_pins [list $iterm $region]
    $iterm disconnect
  }
}
if {[llength $sram_pins] != 20} { error "cts: [llength $sram_pins] SRAM clock pins on clk_core, expected 20" }

# trunk geometry
# The packer tap stands at the centre of the packer's registers, the branch at the mean x of the gearbox
# registers, and the ungated centre tap halfway between them on the spine at mid-height.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spine_y [expr {($core_bottom + $core_top) / 2.0}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set row_height 0.27
set site_width 0.054

lassign [centre_of [loads_of $region_net(packer)]] packer_x packer_y
set branch_x 0.0
foreach link {0 1 2 3 4 5 6 7} {
  lassign [centre_of [loads_of $region_net($link)]] x link_y($link)
  set branch_x [expr {$branch_x + $x / 8.0}]
}
set centre_x [expr {($packer_x + $branch_x) / 2.0}]
lassign [$core_mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# A cell bound for a spot on a macro moves sideways to the nearer side of the macro's keep-out.
proc clear_of_macros {x y width} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {$x + $width > $left && $x < $right && $y + $::row_height > $bottom && $y < $top} {
        set x [expr {($x + $width / 2.0 - $left < $right - $x - $width / 2.0) ? $left - $width : $right}]
      }
    }
  }
  return $x
}

proc place_cell {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  set x [clear_of_macros [expr {$x - $width / 2.0}] $y $width]
  set x [expr {$::site_width * round($x / $::site_width)}]
  set y [expr {$::row_height * round($y / $::row_height)}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# A new buffer at (x, y) takes the given loads from their net and drives them on a net of its own.
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name master loads x y} {
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  # a net never shares its driver's name, which a netlist reader takes as one object
  set out [odb::dbNet_create $::block ${name}_clock]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_cell $buffer $x $y
  lappend ::trunk_cells $buffer
  lappend ::trunk_nets $out
  return $buffer
}

# gates along the trunk
# Each gearbox gate stands on the branch level with the centre of its gearbox's registers, the packer gate
# at the packer tap, and each enable flop just west of its gate, so that one short wire joins them.
foreach region $regions {
  $gate($region) swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  if {$region eq "packer"} {
    set x $packer_x
    set y $spine_y
  } else {
    set x $branch_x
    set y $link_y($region)
  }
  place_cell $gate($region) $x $y
  lassign [$gate($region) getLocation] left bottom
  foreach inst [concat $enable_path($region) [list $enable_flop($region)]] {
    set left [expr {$left - [[$inst getMaster] getWidth] - round($site_width * $dbu)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
  }
}

# ungated taps
# The ungated registers are shared among four taps by distance: west beside the packer gate, the centre of
# the spine, and the north and south halves of the branch beside the gearbox gates.
set north_y [expr {($link_y(0) + $link_y(3)) / 2.0}]
set south_y [expr {($link_y(4) + $link_y(7)) / 2.0}]
set ungated_taps [dict create \
  west [list $packer_x [expr {$spine_y + 2 * $row_height}]] \
  centre [list $centre_x $spine_y] \
  north [list $branch_x $north_y] \
  south [list $branch_x $south_y]]
set tap_loads [dict create]
foreach iterm [loads_of $core_root] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getInst] getName] in [lmap region $regions { $gate($region) getName }]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e12
  dict for {tap spot} $ungated_taps {
    set distance [expr {abs($x / double($dbu) - [lindex $spot 0]) + abs($y / double($dbu) - [lindex $spot 1])}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  dict lappend tap_loads $best $iterm
}
dict for {tap spot} $ungated_taps {
  set tap_buffer($tap) [trunk_buffer clk_core_tap_$tap BUFx4_ASAP7_75t_SL [dict get $tap_loads $tap] {*}$spot]
  puts [format "cts: ungated tap %s at %.1f %.1f with %d loads" $tap {*}$spot [llength [dict get $tap_loads $tap]]]
}

# trunk
# Every regional gate and ungated tap stands four cells from the multiplexer: the stem driver at the pin,
# one driver a spine segment at the junction, the tap driver, then the gate or the tap buffer.
set junction_x $mux_x
set gate_clocks [lmap link {0 1 2 3 4 5 6 7} { $gate($link) findITerm CLK }]
set packer_tap [trunk_buffer clk_core_packer BUFx12f_ASAP7_75t_SL \
  [list [$gate(packer) findITerm CLK] [$tap_buffer(west) findITerm A]] $packer_x [expr {$spine_y + $row_height}]]
set centre_tap [trunk_buffer clk_core_centre BUFx12f_ASAP7_75t_SL \
  [list [$tap_buffer(centre) findITerm A]] $centre_x [expr {$spine_y + $row_height}]]
set branch_north [trunk_buffer clk_core_branch_north BUFx16f_ASAP7_75t_SL \
  [concat [lrange $gate_clocks 0 3] [list [$tap_buffer(north) findITerm A]]] $branch_x [expr {$spine_y + $row_height}]]
set branch_south [trunk_buffer clk_core_branch_south BUFx16f_ASAP7_75t_SL \
  [concat [lrange $gate_clocks 4 7] [list [$tap_buffer(south) findITerm A]]] $branch_x [expr {$spine_y - $row_height}]]
set spine_west [trunk_buffer clk_core_spine_west BUFx12f_ASAP7_75t_SL [list [$packer_tap findITerm A]] $junction_x $spine_y]
set spine_centre [trunk_buffer clk_core_spine_centre BUFx12f_ASAP7_75t_SL [list [$centre_tap findITerm A]] $junction_x [expr {$spine_y + $row_height}]]
set spine_east [trunk_buffer clk_core_spine_east BUFx16f_ASAP7_75t_SL \
  [list [$branch_north findITerm A] [$branch_south findITerm A]] $junction_x [expr {$spine_y - $row_height}]]
set stem [trunk_buffer clk_core_stem BUFx16f_ASAP7_75t_SL \
  [list [$spine_west findITerm A] [$spine_centre findITerm A] [$spine_east findITerm A]] $mux_x [expr {$mux_y + 2 * $row_height}]]
lappend trunk_nets $core_root
$core_root setSigType CLOCK
$core_mux swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$core_mux getMaster] getName] _SL]]

global_connect
detailed_placement
foreach region $regions {
  foreach inst [concat [list $gate($region) $enable_flop($region)] $enable_path($region)] {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "cts: trunk %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach region $regions {
  lassign [$gate($region) getLocation] x y
  puts [format "cts: gate %s at %.2f %.2f, %d registers" $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [loads_of $region_net($region)]]]
}

# trunk wires: twice the width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
save_step trunk

# leaf trees
# Trees are built below the taps and gates only, so that the trunk above them stays as placed. The leaf
# clock gates from synthesis are sinks of these trees and drive their few registers directly.
set tap_nets [lmap region $regions { set region_net($region) }]
foreach tap {west centre north south} {
  lappend tap_nets [[$tap_buffer($tap) findITerm Y] getNet]
}
set pp_nets [list $pp_root]

# A leaf gate with a wide bank below it gets a tree of its own, since one gate cannot drive some hundred
# clock pins within the slew limit.
foreach net $tap_nets {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [loads_of $gated]] > 32} {
      lappend tap_nets $gated
      puts "cts: leaf gate [$inst getName] drives [llength [loads_of $gated]] pins and gets a tree"
    }
  }
}

# leaf gates at their registers
# The placer puts a leaf clock gate beside the logic of its enable, which can be 50 um from the far side of
# its registers, and the clock slew there breaks the limit. Each gate moves to the centre of its registers.
set moved_gates 0
foreach net $tap_nets {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[$inst isFixed]} continue
    set sinks [loads_of [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] < 2} continue
    place_cell $inst {*}[centre_of $sinks]
    incr moved_gates
  }
}
puts "cts: $moved_gates leaf gates moved to the centre of their registers"

# descriptor stage gates
# clk_pp's two stage gates stand at the centre of the strip that each one clocks.
$pp_mux swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$pp_mux getMaster] getName] _SL]]
set pp_gates {}
foreach iterm [loads_of $pp_root] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  set centre [centre_of [loads_of [[$inst findITerm GCLK] getNet]]]
  place_cell $inst {*}$centre
  lappend pp_gates [list $inst [lindex $centre 1]]
  lappend pp_nets [[$inst findITerm GCLK] getNet]
}
detailed_placement
set tree_nets [lsort -unique [lmap net [concat $tap_nets $pp_nets [list $reg_root]] { $net getName }]]
puts "cts: trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL
save_step tree_raw

# SRAM clock pins onto the leaf trees
# Each SRAM clock pin is driven by copies of the tree's own cells, fed from the same level as the nearest leaf
# driver of its region, so that the pin's 25 fF does not slow that leaf's registers. A pin far from every leaf
# is fed one level higher, through a copy of the leaf's parent halfway along.
proc leaf_drivers {net} {
  set found {}
  set registers 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[leaf_drivers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[leaf_drivers [[$inst findITerm GCLK] getNet]]
    } elseif {![string match ICG* $master]} {
      set registers 1
    }
  }
  if {$registers} { lappend found [[driver_of $net] getInst] }
  return $found
}

proc copy_cell {name master from x y} {
  set copy [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm A] connect $from
  [$copy findITerm Y] connect $net
  place_cell $copy $x $y
  return $copy
}

proc um_location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

set leaf_reach 20.0
set region_leaves(packer) [leaf_drivers $region_net(packer)]
set region_leaves(ungated) {}
foreach tap {west centre north south} {
  lappend region_leaves(ungated) {*}[leaf_drivers [[$tap_buffer($tap) findITerm Y] getNet]]
}
set sram_drivers {}
set sram_count 0
foreach pin $sram_pins {
  lassign $pin iterm region
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e12
  foreach leaf $region_leaves($region) {
    if {![regexp {^(BUF|INV)} [[$leaf getMaster] getName]]} continue
    lassign [um_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf buffer in region $region for [[$iterm getInst] getName]" }
  set from [[$best findITerm A] getNet]
  set parent [[driver_of $from] getInst]
  set name clk_sram_$sram_count
  if {$best_distance > $leaf_reach && [regexp {^(BUF|INV)} [[$parent getMaster] getName]]} {
    lassign [um_location $parent] x y
    set middle [copy_cell ${name}_feed [$parent getMaster] [[$parent findITerm A] getNet] \
      [expr {($x + $pin_x) / 2.0}] [expr {($y + $pin_y) / 2.0}]]
    set from [[$middle findITerm Y] getNet]
  }
  set master [$db findMaster [regsub {x[0-9]+f?_} [[$best getMaster] getName] x12f_]]
  set copy [copy_cell $name $master $from $pin_x $pin_y]
  $iterm connect [[$copy findITerm Y] getNet]
  lappend sram_drivers [list $copy $region [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: SRAM %s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $region [$best getName] $best_distance]
  incr sram_count
}
global_connect
detailed_placement
estimate_parasitics -placement

# balance between taps
# Each tree is balanced within itself, but trees of three and four levels sit under taps that the trunk
# reaches at different times. Each gate and ungated tap buffer therefore takes the size and threshold voltage
# that bring the mean arrival at its registers closest to that of the latest tap, and each SRAM's driver
# then takes the one that brings the pin closest to its region's registers.
proc register_pins {net} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|BUF|INV)} $cell]} { lappend pins $pin }
  }
  return $pins
}

proc output_net {inst} {
  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet
}

proc sample_pins {net} {
  set pins {}
  foreach leaf [leaf_drivers $net] {
    lappend pins {*}[lrange [register_pins [output_net $leaf]] 0 1]
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# With slew pins given, only sizes that keep those pins within leaf_slew_limit are taken, or the sharpest
# size if none does.
proc choose_master {inst choices pins target {slew_pins {}}} {
  set best ""
  set best_error 1e12
  set sharpest ""
  set sharpest_slew 1e12
  foreach name $choices {
    $inst swapMaster [$::db findMaster $name]
    if {[llength $slew_pins]} {
      set slew [worst_slew $slew_pins]
      if {$slew < $sharpest_slew} {
        set sharpest $name
        set sharpest_slew $slew
      }
      if {$slew > $::leaf_slew_limit} continue
    }
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  if {$best eq ""} { set best $sharpest }
  $inst swapMaster [$::db findMaster $best]
  return $best
}

set gate_choices {}
set buffer_choices {}
# Sign-off holds clock pins to 60 ps of slew at the typical corner. Slews at the slow corner run about 1.4
# times the typical ones here, so the leaves keep their registers within 70 ps at the slow corner.
set leaf_slew_limit 70.0
set leaf_gate_choices {}
foreach vt {SL L R} {
  lappend leaf_gate_choices ICGx1_ASAP7_75t_$vt ICGx2_ASAP7_75t_$vt ICGx3_ASAP7_75t_$vt ICGx4_ASAP7_75t_$vt \
    ICGx5_ASAP7_75t_$vt
}
set leaf_buffer_choices {}
foreach vt {SL L R} {
  lappend leaf_buffer_choices BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt BUFx4_ASAP7_75t_$vt BUFx6f_ASAP7_75t_$vt \
    BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt
}

# balance within taps
# The leaf clock gates from synthesis are sinks of the trees and drive their few registers themselves, so
# their registers come a gate's delay after those of the leaf buffers. Within each tap, every leaf buffer
# and leaf gate takes the size that brings its registers to the mean of the tap's leaves.
proc balance_leaves {net} {
  set leaves {}
  set total 0.0
  foreach leaf [leaf_drivers $net] {
    if {[$leaf getName] in $::regional_gates} continue
    set pins [lrange [register_pins [output_net $leaf]] 0 3]
    if {![llength $pins]} continue
    lappend leaves [list $leaf $pins]
    set total [expr {$total + [mean_arrival $pins]}]
  }
  if {![llength $leaves]} { return 0.0 }
  set aim [expr {$total / [llength $leaves]}]
  set worst 0.0
  foreach entry $leaves {
    lassign $entry leaf pins
    set choices [expr {[string match ICG* [[$leaf getMaster] getName]] ? $::leaf_gate_choices : $::leaf_buffer_choices}]
    set all_pins [register_pins [output_net $leaf]]
    choose_master $leaf $choices $pins $aim $all_pins
    set worst [expr {max($worst, abs([mean_arrival $pins] - $aim))}]
    set slew [worst_slew $all_pins]
    if {$slew > $::leaf_slew_limit} {
      puts [format "cts: leaf %s reaches %.1f ps of slew at its %d registers, over %.1f" [$leaf getName] $slew \
        [llength $all_pins] $::leaf_slew_limit]
    }
  }
  return $worst
}
# A leaf whose registers still see too much slew after the sizing above drives them through a buffer at
# their centre, which the balance then sizes like any other leaf.
proc buffer_slow_leaves {net} {
  set added 0
  foreach leaf [leaf_drivers $net] {
    if {[$leaf getName] in $::regional_gates} continue
    set sinks [lmap iterm [loads_of [output_net $leaf]] {
      expr {[regexp {^(ICG|BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {![llength $sinks]} continue
    set pins [lmap iterm $sinks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if {[worst_slew $pins] <= $::leaf_slew_limit} continue
    set name clk_leaf_buffer_$::leaf_buffer_count
    incr ::leaf_buffer_count
    trunk_buffer $name BUFx8_ASAP7_75t_SL $sinks {*}[centre_of $sinks]
    incr added
  }
  return $added
}
set leaf_buffer_count 0
set regional_gates [concat [lmap region $regions { $gate($region) getName }] [lmap entry $pp_gates { [lindex $entry 0] getName }]]
foreach net [concat [lmap region $regions { set region_net($region) }] \
    [lmap tap {west centre north south} { [$tap_buffer($tap) findITerm Y] getNet }] [lrange $pp_nets 1 end] [list $reg_root]] {
  balance_leaves $net
  if {[buffer_slow_leaves $net]} { estimate_parasitics -placement }
  puts [format "cts: leaves of %s within %.1f ps of their mean" [$net getName] [balance_leaves $net]]
}
puts "cts: $leaf_buffer_count leaves drive their registers through a buffer of their own"

foreach vt {SL L R} {
  lappend gate_choices ICGx2_ASAP7_75t_$vt ICGx3_ASAP7_75t_$vt ICGx4_ASAP7_75t_$vt ICGx5_ASAP7_75t_$vt
  lappend buffer_choices BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt BUFx4_ASAP7_75t_$vt BUFx6f_ASAP7_75t_$vt \
    BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt
}
set taps {}
foreach region $regions {
  lappend taps [list $gate($region) $gate_choices [sample_pins $region_net($region)] $region]
}
foreach tap {west centre north south} {
  lappend taps [list $tap_buffer($tap) $buffer_choices [sample_pins [[$tap_buffer($tap) findITerm Y] getNet]] $tap]
}
set target 0.0
foreach tap $taps {
  lassign $tap inst choices pins
  set target [expr {max($target, [mean_arrival $pins])}]
}

# The west tap holds the dequeue input registers. Clocking it a little ahead of the mean leaves hold on the
# dequeue inputs to the wires, where it would otherwise need a buffer on each of the 280 bits.
set tap_offset [dict create west -15.0]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach tap $taps {
    lassign $tap inst choices pins name
    set aim [expr {$target + ([dict exists $tap_offset $name] ? [dict get $tap_offset $name] : 0.0)}]
    set master [choose_master $inst $choices $pins $aim]
    puts [format "cts: tap %s takes %s, mean arrival %.1f ps against %.1f" $name $master [mean_arrival $pins] $aim]
  }
}

# descriptor stages
# The stage 1 gate stands at the north edge, far from the clk_pp pin, so its tree comes later than that of
# stage 2. Delay buffers in front of the stage 2 gate bring stage 2 to 40 ps after stage 1. The 544
# pp_in_data ports then meet stage 1 20 ps before the mean arrival, which takes the place of about two hold
# buffers a bit, and stage 2 drives pp_out_data 20 ps after it. Both stay within the 45 ps that the
# port registers may stand from the mean, and the stage 1 to stage 2 wires cross the core.
if {[llength $pp_gates] != 2} { error "cts: clk_pp has [llength $pp_gates] gates, not one a descriptor stage" }
lassign [lsort -real -index 1 $pp_gates] stage2 stage1
set stage1 [lindex $stage1 0]
set stage2 [lindex $stage2 0]
set stage1_pins [sample_pins [[$stage1 findITerm GCLK] getNet]]
set stage2_pins [sample_pins [[$stage2 findITerm GCLK] getNet]]
lassign [um_location $stage2] x y
set pp_stage_offset 40.0
set pp_aim [expr {[mean_arrival $stage1_pins] + $pp_stage_offset}]
set stage2_chain {}
for {set stage 0} {$stage < 4 && ($stage == 0 || [mean_arrival $stage2_pins] < $pp_aim - 8.0)} {incr stage} {
  set stage2_delay [trunk_buffer clk_pp_stage2_delay[expr {$stage ? "_$stage" : ""}] BUFx4_ASAP7_75t_SL \
    [list [$stage2 findITerm CLK]] $x [expr {$y + ($stage + 1) * $row_height}]]
  lappend stage2_chain $stage2_delay
  estimate_parasitics -placement
  foreach delay $stage2_chain {
    choose_master $delay $buffer_choices $stage2_pins $pp_aim
  }
}
set master [choose_master $stage2 $gate_choices $stage2_pins $pp_aim]
puts [format "cts: clk_pp stage 1 at %.1f ps, stage 2 takes %s and %s, at %.1f ps" [mean_arrival $stage1_pins] \
  [[$stage2_delay getMaster] getName] $master [mean_arrival $stage2_pins]]
# clk_pp port registers
# The port registers outside the two stages (the valid flops) hang on the clk_pp root tree, a gate's delay
# and a tree level ahead of the stage registers. Sign-off holds port registers near the mean arrival, so
# each takes a chain of delay buffers beside it, sized to the stages' mean.
proc ungated_sinks {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[ungated_sinks [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      lappend found $iterm
    }
  }
  return $found
}
set pp_port_sinks [ungated_sinks $pp_root]
if {![llength $pp_port_sinks]} { error "cts: no clk_pp register outside the descriptor stages" }
set pp_mean [mean_arrival [concat $stage1_pins $stage2_pins]]
set pp_port_count 0
foreach iterm $pp_port_sinks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [um_location [$iterm getInst]] x y
  set chain {}
  for {set stage 0} {$stage < 6 && [mean_arrival [list $pin]] < $pp_mean - 10.0} {incr stage} {
    lappend chain [trunk_buffer clk_pp_port_delay_${pp_port_count}_$stage BUFx2_ASAP7_75t_R [list $iterm] $x \
      [expr {$y + ($stage + 1) * $row_height}]]
    estimate_parasitics -placement
    foreach delay $chain {
      choose_master $delay $buffer_choices [list $pin] $pp_mean [list $pin]
    }
  }
  puts [format "cts: clk_pp port register %s at %.1f ps against the stages' mean %.1f ps" \
    [[$iterm getInst] getName] [mean_arrival [list $pin]] $pp_mean]
  incr pp_port_count
}

set sram_choices {}
foreach vt {SL L R} {
  foreach size {x4 x6f x8 x12f x16f x24} { lappend sram_choices BUF${size}_ASAP7_75t_$vt }
}
# clk_reg tree
# In shift mode scan_clk clocks the register port's flops through clk_reg's tree and the register file's
# through clk_core's, and the crossing between them becomes a path of one clock. clk_reg's short tree
# would make each bit of it a hold miss of some 250 ps, so a chain of delay buffers at the clk_reg root
# brings its registers to the clk_core target. Functional timing of clk_reg counts from its own mean.
set reg_pins [sample_pins $reg_root]
set reg_loads [loads_of $reg_root]
lassign [um_location $reg_mux] x y
set reg_chain {}
for {set stage 0} {$stage < 16 && [mean_arrival $reg_pins] < $target - 10.0} {incr stage} {
  set delay [trunk_buffer clk_reg_delay_$stage BUFx4_ASAP7_75t_R $reg_loads $x [expr {$y + ($stage + 1) * $row_height}]]
  set reg_loads [list [$delay findITerm A]]
  lappend reg_chain $delay
  estimate_parasitics -placement
}
foreach delay $reg_chain {
  choose_master $delay $buffer_choices $reg_pins $target
}
puts [format "cts: clk_reg takes %d delay buffers, its registers at %.1f ps against %.1f" [llength $reg_chain] \
  [mean_arrival $reg_pins] $target]

# The cell buffer's write data pins ask 50 ps of hold after their clock, and each of the 256 bits needed
# about three hold buffers. The write clocks are aimed 20 ps ahead of the registers, still inside the spread
# of the register arrivals; the write data comes from registers beside the macros with most of the cycle to
# spare.
set sram_offset [dict create wclk -20.0]
foreach driver $sram_drivers {
  lassign $driver copy region pin
  set pins [get_pins $pin]
  set offset [expr {[dict exists $sram_offset [lindex [split $pin /] end]] ? [dict get $sram_offset [lindex [split $pin /] end]] : 0.0}]
  set master [choose_master $copy $sram_choices $pins [expr {$target + $offset}]]
  puts [format "cts: SRAM %s driven by %s, arrival %.1f ps" $pin $master [mean_arrival $pins]]
}

source flow/scan_order.tcl

# A gate or trunk buffer that the sizing widened can reach over its fixed neighbour, so the fixed clock cells
# are legalized once more with the rest and fixed again.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held_cells $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
save_step tree
