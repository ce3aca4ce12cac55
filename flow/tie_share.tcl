# tie cells shared by neighbouring macro pins
# Repair gave each load of a tie cell a tie of its own, 512 of them for the cell buffer's write masks alone.
# Up to TIE_GROUP neighbouring pins of one macro now share the tie nearest their middle, and the shared nets
# are kept whole from later repair.
set block [ord::get_db_block]
set shared [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
  set sink [lindex $sinks 0]
  set box [$sink getBBox]
  dict lappend shared [list [[$sink getInst] getName] $master] \
    [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst $net $sink]
}

set kept 0
set removed 0
dict for {key members} $shared {
  set members [lsort -integer -index 0 $members]
  set size $::env(TIE_GROUP)
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set group [lrange $members $first [expr {$first + $size - 1}]]
    lassign [lindex $group [expr {[llength $group] / 2}]] y tie net
    foreach member $group {
      lassign $member y other other_net sink
      if {$other eq $tie} continue
      $sink disconnect
      $sink connect $net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr removed
    }
    $net setDoNotTouch 1
    incr kept
  }
}
puts "tie share: $kept ties hold the macros' constant pins, $removed removed"
