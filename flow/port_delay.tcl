# delay cells as input port buffers
# Input budgets count from a reference register's early clock arrival against the capturing register's late
# one, with no credit for the trunk that both share, so nearly every pp_in and dq input misses hold by 10 to
# 45 ps and took one to three hold buffers behind its port buffer. Each input port buffer whose paths miss the
# hold margin instead becomes the smallest delay cell that meets it, where setup keeps the margin given.
# Needs a session with the tree's constraints read and parasitics estimated.
proc port_delay_cells {hold_margin setup_margin slew_limit} {
  set block [ord::get_db_block]
  set swapped 0
  set short 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    # scan ports and the resets keep no hold check in this mode
    if {[string match scan_* [$bterm getName]] || [string match rst_* [$bterm getName]]} continue
    # A clock port's buffer is the root of its tree and stays a buffer. In one layout a hold check through
    # it made the clk_pp port buffer a delay cell, which put 75 ps on every clk_pp sink.
    if {[$bterm getName] in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set output [get_pins [$buffer getName]/Y]
    if {[get_property $output slack_min] >= $hold_margin} continue
    set original [$buffer getMaster]
    set chosen ""
    foreach name $::env(HOLD_DELAY_CELLS) {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      if {[get_property $output slack_max] < $setup_margin} break
      if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > $slew_limit} break
      set chosen $name
      if {[get_property $output slack_min] >= $hold_margin} break
    }
    if {$chosen eq ""} {
      $buffer swapMaster $original
      incr short
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    incr swapped
  }
  puts "port delay: $swapped input port buffers became delay cells, $short left as they were for setup or slew"
}
