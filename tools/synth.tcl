# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# SYNTH_THREADS and SYNTH_TOP come from tools.mk

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top $::env(SYNTH_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds, macros last because the first library sets the units
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef -library $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# cells
# Fractional drives crowd pin access on the router's M1 and M2, as in the platform's own list. Every flop must
# have a scan twin of the same polarity (DFFHQN to SDFH), so DFFHQx4, negative-edge, set/reset flops, latches
# and the scan flops themselves stay out. ICGx2 in RVT, as in the region gates, is the only gate that synthesis may add.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates on register banks with an enable; SE is tied low here and joined to scan_en at scan insertion
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# clock roots behind the test multiplexers
# Clock gating takes no enable anywhere in a design whose clocks pass logic from their ports (SEQ-011). A
# clock of the same period at each multiplexer output names the root there. It exists for synthesis only:
# the layout's timer follows the clocks through the multiplexers under the mode's case analysis.
create_generated_clock -name clk_core_root -source [get_ports clk_core] -divide_by 1 [get_nets clk]
create_generated_clock -name clk_pp_root -source [get_ports clk_pp] -divide_by 1 [get_nets clk_pp_root]
create_generated_clock -name clk_reg_root -source [get_ports clk_reg] -divide_by 1 [get_nets clk_reg_root]

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_self_check > $out_dir/self_check.rpt
