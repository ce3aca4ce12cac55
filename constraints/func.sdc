# functional mode, times in ps and loads in fF

# clocks
create_clock -name clk_core -period 1000.0 [get_ports clk_core]
create_clock -name clk_pp -period 909.09 [get_ports clk_pp]
create_clock -name clk_reg -period 10000.0 [get_ports clk_reg]

set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 27.27 [get_clocks clk_pp]
set_clock_uncertainty -setup 300.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 10.0 [get_clocks {clk_core clk_pp clk_reg}]

# mode
# functional clocks pass the test multiplexers, and every scan multiplexer and clock gate test enable is off
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off, so scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk low, and the multiplexers pass it nowhere
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# dequeue
set core_mean [at_mean_arrival clk_core]
set dequeue_inputs [get_ports {dq_valid dq_data[*] dq_sop dq_eop dq_bytes[*] dq_context[*] dq_dest[*]}]
set_input_delay {*}$core_mean -max 400.0 $dequeue_inputs
set_input_delay {*}$core_mean -min 0.0 $dequeue_inputs
set_output_delay {*}$core_mean -max 400.0 [get_ports dq_ready]
set_output_delay {*}$core_mean -min 0.0 [get_ports dq_ready]

# links and credit returns
set link_inputs [get_ports {link*_ready}]
set link_outputs [get_ports {link*_valid link*_data[*] link*_first link*_last}]
set_input_delay {*}$core_mean -max 550.0 $link_inputs
set_input_delay {*}$core_mean -min 0.0 $link_inputs
set_output_delay {*}$core_mean -max 550.0 $link_outputs
set_output_delay {*}$core_mean -min 0.0 $link_outputs
set_input_delay {*}$core_mean -max 500.0 [get_ports {link*_credit}]
set_input_delay {*}$core_mean -min 0.0 [get_ports {link*_credit}]

# descriptor pass-through
set pp_mean [at_mean_arrival clk_pp]
set_input_delay {*}$pp_mean -max 410.0 [get_ports {pp_in_valid pp_in_data[*]}]
set_input_delay {*}$pp_mean -min 0.0 [get_ports {pp_in_valid pp_in_data[*]}]
set_output_delay {*}$pp_mean -max 410.0 [get_ports {pp_out_valid pp_out_data[*]}]
set_output_delay {*}$pp_mean -min 0.0 [get_ports {pp_out_valid pp_out_data[*]}]

# register port
set reg_mean [at_mean_arrival clk_reg]
set_input_delay {*}$reg_mean -max 4000.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_mean -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_mean -max 4000.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_mean -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# register crossing
# The bridge carries req and ack through two-flop synchronizers and holds address, data and read data stable
# while the other side samples them. One core period bounds every wire across, so the held words settle well
# before the synchronized strobe that qualifies them. Hold has no meaning between the unrelated clocks.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# reset ports
# Each reset enters asynchronously and reaches only its two-flop synchronizer. The bound of one period of the
# synchronizing clock keeps the wire from eating into its settling time, and hold has no meaning there.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 909.09 -ignore_clock_latency -from [get_ports rst_pp_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_pp_n rst_reg_n}]

# scan ports
# The specification budgets the scan ports in the shift mode only. Here scan_in is held by the chip and
# reaches a first SI that scan_en ignores, while scan_out follows the last flop of its chain. Each is bounded
# by one period of its chain's clock (0 to 20 on clk_core, 21 on clk_reg, 22 and 23 on clk_pp) so that no
# path stays untimed, and hold has no meaning for them.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_max_delay 1000.0 -ignore_clock_latency -from $scan_core_in
set_max_delay 1000.0 -ignore_clock_latency -to $scan_core_out
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {scan_in[21]}]
set_max_delay 10000.0 -ignore_clock_latency -to [get_ports {scan_out[21]}]
set_max_delay 909.09 -ignore_clock_latency -from [get_ports {scan_in[22] scan_in[23]}]
set_max_delay 909.09 -ignore_clock_latency -to [get_ports {scan_out[22] scan_out[23]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
