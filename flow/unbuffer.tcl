# timing-driven placement's buffers, taken out where slack is ample
# Placement buffers nets on early estimates, and on release 1.0 some 3,500 of its 3,805 buffers and inverters
# stood on paths with 150 ps or more of setup slack at sign-off. Once the tree stands, each such buffer, and
# each pair of such inverters in series, is taken out, and repair then buffers only what slew, capacitance and
# setup still ask for.
proc unbuffer_keeps {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getBTermCount]} { return 1 }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}

proc remove_slack_buffers {limit} {
  set block [ord::get_db_block]
  set buffers {}
  set inverters [dict create]
  foreach inst [get_cells rebuffer*] {
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    # untimed nets, such as scan_en under case analysis, keep their buffers, since repair sees no slew there
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $limit} continue
    set name [get_full_name $inst]
    # A buffer at a port stands in for the port's own buffer. A buffer at an SRAM pin stays as well: without
    # it repair drove the same pin of two stacked macros from one buffer, whose net ran along the pin column
    # and left the router up to 95 markers there.
    if {[unbuffer_keeps [$block findInst $name]]} continue
    if {[string match BUF* [get_property $inst ref_name]]} {
      lappend buffers $name
    } elseif {[string match INV* [get_property $inst ref_name]]} {
      dict set inverters $name 1
    }
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }

  set pairs 0
  foreach name [dict keys $inverters] {
    set second [$block findInst $name]
    if {$second eq "NULL"} continue
    set middle [[$second findITerm A] getNet]
    set output [[$second findITerm Y] getNet]
    if {[unbuffer_keeps $second] || [llength [$middle getITerms]] != 2} continue
    set first ""
    foreach iterm [$middle getITerms] {
      if {[$iterm isOutputSignal]} { set first [$iterm getInst] }
    }
    if {$first eq "" || ![dict exists $inverters [$first getName]]} continue
    if {[unbuffer_keeps $first]} continue
    set input [[$first findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $second} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $second
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr pairs
  }
  puts "unbuffer: [llength $buffers] buffers and $pairs inverter pairs with $limit ps or more of setup slack taken out"
}
