# libraries at both corners
# Hold is repaired against the slow and the fast corner at once. The SRAMs have a typical view only, which
# serves both corners.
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

read_db $::env(RESULTS)/cts/tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# estimates follow the extraction rules, as in the routing stage, so that hold is padded for the wires that
# extraction will find
source $::env(ESTIMATE_HOOK)
estimate_like_extraction $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
source flow/hold_cells.tcl
set results $::env(RESULTS)/cts

proc save_step {name} {
  write_db $::results/$name.odb
}

# timing after the tree
# Port budgets count from the mean clock arrival once a tree stands, so the constraints are read again.
# Hold repair in the session that built and sized the tree missed up to 20 ps at FF that a fresh session
# shows, so the repair runs in a session of its own on the saved tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The trunk, the regional gates and their enable flops keep the sizes and places that balanced the tree.
# A fixed gate that repair resized grew over its fixed neighbour.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup

source flow/unbuffer.tcl
remove_slack_buffers $::env(UNBUFFER_SLACK)
estimate_parasitics -placement
repair_design
repair_timing -setup
save_step repair_setup

# hold at both corners
# The fakeram inputs ask about 50 ps of hold at every corner. The inputs' own port buffers take the delay
# that their budgets ask (flow/port_delay.tcl), and repair pads what is left.
estimate_parasitics -placement
source flow/port_delay.tcl
port_delay_cells $::env(HOLD_SLACK_MARGIN) 100.0 200.0
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN)
save_step repair_hold

# The link_ready inputs have hold buffers and a setup budget of 450 ps on one path, so setup is mended last.
estimate_parasitics -placement
repair_timing -setup

# legal placement
detailed_placement
check_placement -verbose
write_db $results/$::env(DESIGN_NAME).odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog $results/$::env(DESIGN_NAME).v
report_design_area
