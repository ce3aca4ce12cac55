# scan shift mode, times in ps and loads in fF

# clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# mode
# the test multiplexers hand scan_clk to every domain, and the clock gates are held open by their test enable
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are stopped during a shift, and the multiplexers pass them nowhere
set_case_analysis 0 [get_ports {clk_core clk_pp clk_reg}]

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

# every data port against the tester at 40% of the scan period
set scan_mean [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] dq_valid dq_data[*] dq_sop dq_eop dq_bytes[*] dq_context[*] dq_dest[*] link*_ready link*_credit pp_in_* reg_req reg_write reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {scan_out[*] dq_ready link*_valid link*_data[*] link*_first link*_last pp_out_* reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_mean -max 4000.0 $data_inputs
set_input_delay {*}$scan_mean -min 0.0 $data_inputs
set_output_delay {*}$scan_mean -max 4000.0 $data_outputs
set_output_delay {*}$scan_mean -min 0.0 $data_outputs

# reset ports
# The resets are held still through a shift and reach only their synchronizers, which now run on scan_clk.
# One scan period bounds them, and hold has no meaning there.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_pp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pp_n rst_reg_n}]
