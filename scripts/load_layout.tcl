# Loads a layout for the project's own timing and power scripts, which source this file after setting
# layout (DEF, ODB, or a Verilog netlist without parasitics), corner (SS, FF or TT), sdc and spef (may be "").
# LIBERTY in the environment replaces the kit's Liberty files of the corner. Sets parasitics to a description.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
  set liberty $::env(LIBERTY)
} else {
  set liberty {}
  foreach vt {LVT RVT SLVT} {
    lappend liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only
  foreach macro $macro_names { lappend liberty $lib_dir/$macro.lib }
}
foreach file $liberty {
  if {![file exists $file]} { error "no Liberty $file" }
  read_liberty $file
}

if {[string match *.odb $layout]} {
  read_db $layout
} elseif {[string match *.v $layout]} {
  read_verilog $layout
  link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "penistone_ftx"}]
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
  read_def $layout
}

# the SDC places port budgets at the mean arrival only once it sees a built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[string match *.v $layout]} {
  set parasitics "none (netlist only)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
