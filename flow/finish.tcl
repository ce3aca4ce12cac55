source flow/libraries.tcl

read_db $::env(RESULTS)/eco/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set final $::env(RESULTS)/final
set reports $::env(REPORTS)/final
file mkdir $final $reports

# final layout, from the slow corner's session and before extraction
if {$corner eq "SS"} {
  write_db $final/$::env(DESIGN_NAME).odb
  write_def $final/$::env(DESIGN_NAME).def
  # fill cells have no function, so the netlist leaves them out
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
      }
    }
  }
  write_verilog -remove_cells $fill_masters $final/$::env(DESIGN_NAME).v
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME)_$corner.spef
read_spef $final/$::env(DESIGN_NAME)_$corner.spef

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${corner}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${corner}_design_rules.rpt
report_clock_skew -digits 1 > $reports/${corner}_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/${corner}_clock_skew.rpt

# slack by clock, setup and hold
set summary [format "%-10s %-6s %12s %12s %10s" clock check "worst (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_pp clk_reg} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable ends {
      report_checks -path_delay $delay -path_group $clock -group_path_count 1000000 -format end -digits 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends \n] {
      if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> slack]} {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    if {$worst eq ""} { error "finish: no $check endpoints reported for $clock" }
    append summary \n [format "%-10s %-6s %12.1f %12.1f %10d" $clock $check $worst $total $failing]
  }
}
append summary \n [format "design rule misses: %d slew, %d capacitance, %d fanout" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary
set file [open $reports/${corner}_summary.rpt w]
puts $file $summary
close $file
