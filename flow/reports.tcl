set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

# slack by clock
set summary [open $reports/timing_summary.rpt w]
puts $summary [format "%-10s %12s %12s %10s" clock "worst (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_pp clk_reg} {
  report_checks -path_delay max -path_group $clock -group_path_count 1000000 -format end -digits 1 > $reports/endpoints_$clock.rpt
  set worst 1e9
  set total 0.0
  set failing 0
  set file [open $reports/endpoints_$clock.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $file
  puts $summary [format "%-10s %12.1f %12.1f %10d" $clock $worst $total $failing]
}
close $summary

report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt
set file [open $reports/timing_summary.rpt]
puts [read $file]
close $file

