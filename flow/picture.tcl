set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros with the clock nets over them: no other wires, supply grid, fill or taps
set view {
  Nets/* false
  Nets/Clock true
  Instances/Physical/* false
  {Shape Types/Routing/*} true
  {Shape Types/Special Routing/*} false
  {Heat Maps/Placement Density} false
  {Misc/Scale bar} true
}
set options {}
foreach {control value} $view { lappend options -display_option [list $control $value] }
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
