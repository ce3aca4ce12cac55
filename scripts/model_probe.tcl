# Writes the block's timing model at one corner from a given SPEF, for scripts/model_probe.py. The session loads the
# final layout and the model SDC as the hand-off stage does, with the corner alone.
foreach name {RESULTS SDC_FILE SPEF CORNER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "MODEL PROBE FAIL: $name is not set"; exit 2 }
}
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $::env(RESULTS)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_probe -cell_name $::env(DESIGN_NAME) $::env(OUTPUT)
