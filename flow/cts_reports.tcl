# reports of the clock tree stage at one corner, which CORNER names
set layout $::env(RESULTS)/cts/$::env(DESIGN_NAME).odb
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
set spef ""
source scripts/load_layout.tcl
# clock wires as the tree stage estimated them
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::env(REPORTS) $::env(RESULTS)/cts/reports/$corner
source flow/reports.tcl
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $::env(REPORTS)/hold_ends.rpt
report_clock_skew -digits 1 > $::env(REPORTS)/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/clock_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS)/clock_latency.rpt

# hold slack by clock
set summary [open $::env(REPORTS)/hold_summary.rpt w]
puts $summary [format "%-10s %12s %12s %10s" clock "worst (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_pp clk_reg} {
  with_output_to_variable ends { report_checks -path_delay min -path_group $clock -group_path_count 1000000 -format end -digits 1 }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach line [split $ends \n] {
    if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts $summary [format "%-10s %12.1f %12.1f %10d" $clock $worst $total $failing]
}
close $summary
foreach name {timing_summary hold_summary clock_skew clock_latency} {
  set file [open $::env(REPORTS)/$name.rpt]
  puts "$corner $name\n[read $file]"
  close $file
}
