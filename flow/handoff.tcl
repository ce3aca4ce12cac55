source flow/libraries.tcl

read_db $::env(RESULTS)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF)
file mkdir $handoff

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN_NAME).lef
}

# The session holds this corner alone, so the model's clock-to-output and checks are its own, and the SDC
# has no driving cells, which the top adds to every arc by itself.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(DESIGN_NAME)_$corner.spef
read_spef $handoff/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $handoff/$::env(DESIGN_NAME)_$corner.lib
