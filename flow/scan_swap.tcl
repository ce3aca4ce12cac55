# plain flops to scan flops
# DFFHQNx<n> and SDFHx<n> share CLK, D and the inverted output QN, so the swap keeps the function as it
# stands. SE and SI stay open until the chains are stitched after global placement. First stages of
# synchronizers stay plain, since a scan path into them would be a second foreign input.
set block [ord::get_db_block]
set db [ord::get_db]
set kept_plain {*sync*.sync_stage1*}

set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match ICG* $name]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    error "scan swap: [$inst getName] is a $name, which has no scan twin"
  }
  if {[string match $kept_plain [$inst getName]]} {
    incr plain
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt" }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set group [$inst getGroup]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops now scan flops, $plain synchronizer first stages kept plain"
