set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# one corner a session, the slow one unless CORNER names TT or FF, or the corners of the session (SS FF)
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only, which serves every corner
  foreach macro $macro_names {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}
