# scan order by clock arrival, once the tree stands
# The chains were stitched by location after the first placement, before any tree, so many hops from one
# register's QN to the next SI ran from an early leaf into a later one, and each asked for hold buffers in
# both modes (3,247 of the 7,372 hold buffers of release 1.0). Each chain keeps its registers and its ports,
# and is taken again by nearest neighbour from its first register, where a hop into another leaf whose clock
# comes later is priced as extra wire. Taking the leaves in order of falling arrival instead cut those hops
# but quadrupled the chains' wire (157 mm against 40), which crowded the router at the cell buffer's pins.
# Sourced by flow/cts.tcl with the tree built and timed; needs block, dbu and results.

proc scan_order_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# a buffer whose output net lost its last load goes, and so on up its input
proc scan_order_prune {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_order_pruned
    set net $input
  }
}
set scan_order_pruned 0
set scan_order_length_before 0.0
set scan_order_length_after 0.0
# A hop into a register whose clock comes later than the launching one's, less this allowance (ps), is priced
# at this many microns of wire a ps.
set scan_order_allowance 5.0
set scan_order_price 4.0

set chain_in [open $::env(RESULTS)/scan_stitch/chains.txt]
set chain_out [open $results/chains.txt w]
set hops_before 0
set hops_after 0
set order_count 0
while {[gets $chain_in line] >= 0} {
  if {[string trim $line] eq ""} continue
  set chain [lindex $line 0]
  set clock [lindex $line 1]
  set count [lindex $line 2]
  set names [lrange $line 3 end]
  if {[llength $names] != $count} { error "scan order: chain $chain lists [llength $names] registers, not $count" }
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan order: chain $chain names $name, which the layout lacks" }
    lappend insts $inst
  }

  # the chain's head net, and the input of scan_out's port buffer
  # Repair may have taken out the buffer that stitching put behind the last register, so the chain ends at
  # the port buffer, which every port keeps.
  set head_net [[[lindex $insts 0] findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out_driver [[$iterm getInst] findITerm A]
    }
  }
  if {$out_driver eq ""} { error "scan order: scan_out\[$chain\] has no port buffer" }

  # positions in microns and clock arrivals in ps
  set count [llength $insts]
  set xs {}
  set ys {}
  set arrivals {}
  set leaves {}
  foreach inst $insts {
    lappend leaves [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($::dbu)}]
    lappend ys [expr {$y / double($::dbu)}]
    lappend arrivals [scan_order_arrival $inst]
  }

  # nearest neighbour from the chain's first register, with a price on hops to another leaf's later clock
  set left {}
  for {set i 1} {$i < $count} {incr i} { lappend left $i }
  set current 0
  set indices [list 0]
  while {[llength $left]} {
    set cx [lindex $xs $current]
    set cy [lindex $ys $current]
    set ca [expr {[lindex $arrivals $current] - $::scan_order_allowance}]
    set cl [lindex $leaves $current]
    set best 1e18
    set pick 0
    set position 0
    foreach i $left {
      set late [expr {[lindex $leaves $i] eq $cl ? 0 : [lindex $arrivals $i] - $ca}]
      set cost [expr {abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy) + ($late > 0 ? $late * $::scan_order_price : 0)}]
      if {$cost < $best} { set best $cost; set pick $position }
      incr position
    }
    set current [lindex $left $pick]
    lappend indices $current
    set left [lreplace $left $pick $pick]
  }
  set order [lmap i $indices { lindex $insts $i }]

  # hops into another leaf's register clocked later than the allowance, before and after
  for {set i 1} {$i < $count} {incr i} {
    set a [expr {$i - 1}]
    if {[lindex $leaves $i] ne [lindex $leaves $a] && [lindex $arrivals $i] > [lindex $arrivals $a] - $::scan_order_allowance} {
      incr hops_before
    }
    set a [lindex $indices [expr {$i - 1}]]
    set b [lindex $indices $i]
    if {[lindex $leaves $b] ne [lindex $leaves $a] && [lindex $arrivals $b] > [lindex $arrivals $a] - $::scan_order_allowance} {
      incr hops_after
    }
  }
  set length_before 0.0
  set length_after 0.0
  for {set i 1} {$i < $count} {incr i} {
    set a [expr {$i - 1}]
    set length_before [expr {$length_before + abs([lindex $xs $i] - [lindex $xs $a]) + abs([lindex $ys $i] - [lindex $ys $a])}]
    set a [lindex $indices [expr {$i - 1}]]
    set b [lindex $indices $i]
    set length_after [expr {$length_after + abs([lindex $xs $b] - [lindex $xs $a]) + abs([lindex $ys $b] - [lindex $ys $a])}]
  }
  set ::scan_order_length_before [expr {$::scan_order_length_before + $length_before}]
  set ::scan_order_length_after [expr {$::scan_order_length_after + $length_after}]

  # rewire
  # Placement may have buffered a QN net whose loads include the next SI. Each SI now joins the QN net at
  # the register itself, and buffers left without a load are removed below.
  set touched {}
  foreach inst $insts {
    lappend touched [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  lappend touched [$out_driver getNet]
  $out_driver disconnect
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_driver connect $previous

  foreach net $touched { scan_order_prune $net }

  puts $chain_out "$chain $clock [llength $order] [lmap inst $order { $inst getName }]"
  incr order_count
}
close $chain_in
close $chain_out
if {$order_count != 24} { error "scan order: $order_count chains, the ports have 24" }
puts [format "scan order: 24 chains, %d hops into a later clock before, %d after, %.0f um of hops before,\
  %.0f um after, %d buffers without loads removed" $hops_before $hops_after $scan_order_length_before \
  $scan_order_length_after $scan_order_pruned]
