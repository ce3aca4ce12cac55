source flow/libraries.tcl

read_db $::env(RESULTS)/scan_swap/$::env(DESIGN_NAME).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# clock nets are estimated on M5, where the trunk will run, in place of the platform's mean of all layers
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

proc save_stage {stage} {
  file mkdir $::env(RESULTS)/$stage
  write_db $::env(RESULTS)/$stage/$::env(DESIGN_NAME).odb
  write_def $::env(RESULTS)/$stage/$::env(DESIGN_NAME).def
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage global_place

# scan chains
file mkdir $::env(RESULTS)/scan_stitch
source flow/scan_stitch.tcl
save_stage scan_stitch
source flow/checks.tcl

# port buffers
# Every switching port drives or is driven by one buffer placed at its pin, so the block's pins see a known
# cell whatever the logic behind them becomes.
buffer_ports -inputs -outputs

# The clock inputs are left out of the port buffers above and meet their test multiplexers, so each gets a
# fast buffer of its own at the pin.
foreach port {clk_core clk_pp clk_reg scan_clk} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port -buffer_name ${port}_input -net_name ${port}_input
}

# Inputs under case analysis in the functional constraints (scan_en, scan_mode) are left out as well.
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_input -net_name ${port}_input
}

# design rules
estimate_parasitics -placement
repair_design
source flow/tie_share.tcl
save_stage repair_design

# legal placement
detailed_placement
improve_placement
check_placement -verbose
save_stage detailed_place

# both supplies reach every placed cell through one grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_verilog $::env(RESULTS)/detailed_place/$::env(DESIGN_NAME).v

# reports at the slow corner, functional mode, from placement parasitics
source flow/reports.tcl
