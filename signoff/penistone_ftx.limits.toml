# PENISTONE-FTX block targets, from its requirements: ASAP7, SS 0.63 V 100 C with OCV, hold at FF too.
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals and clocks on M1 to M7

[power]
macro_mw = { fakeram_256x64 = 1.0, fakeram_256x128 = 1.0, fakeregfile_128x64 = 1.0 }   # 1 mW per SRAM for IR drop

# clocks: setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_pp"]
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.010, 0.02727]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks that the SDC derives from the ones above
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.300]

# port budgets, counted from the mean clock arrival at the block's registers
[[timing.port]]
name = ["dq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["link*_credit"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["pp_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_throughput_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_first_word_latency_cycles"
max = 24

# outline at RTL freeze: 52% starting utilization of 7,363 um2 of cells and 6,461 um2 of SRAM, 1.6:1,
# giving a die of 209.03 x 130.68 um
[[goal]]
figure = "die_area_um2"
max = 27320
