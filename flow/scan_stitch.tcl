# scan chains by location
# The scan flops of each clock domain are cut into that domain's chains by vertical stripes of equal
# count. A chain runs up the west half of its stripe and down the east half, so both of its ends lie near
# the south edge with the scan ports. Chains are numbered in the order of SCAN_CHAINS, as the interface
# manual gives them: clk_core from scan_in[0], then clk_reg, then clk_pp.
set block [ord::get_db_block]
set db [ord::get_db]

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "scan stitch: [$inst getName] is clocked by '$clocks', not by one clock"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops [lindex $clocks 0] [list $inst $x $y]
}

set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(RESULTS)/scan_stitch/chains.txt w]
set chain 0
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  if {![dict exists $domain_flops $clock]} { error "scan stitch: no scan flops on $clock" }
  set flops [lsort -integer -index 1 [dict get $domain_flops $clock]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "scan stitch: $clock needs chains of $length flops, over $::env(SCAN_MAX_LENGTH)"
  }
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap member [concat $up $down] { lindex $member 0 }]

    # scan_in drives the first flop, each QN the next SI, the last QN scan_out through a buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_en
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the tie that held scan_out low goes
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    puts $chain_file "$chain $clock [llength $order] [lmap inst $order { $inst getName }]"
    incr chain
  }
  dict unset domain_flops $clock
}
close $chain_file
if {[dict size $domain_flops]} {
  error "scan stitch: scan flops on clocks without chains: [dict keys $domain_flops]"
}
if {$chain != 24} { error "scan stitch: $chain chains, the ports have 24" }

# clock gates take scan_en on their test enable, so every gate is open in shift
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
}
global_connect
puts "scan stitch: $chain chains"
