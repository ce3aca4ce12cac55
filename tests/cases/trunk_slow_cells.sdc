# shift mode with every cell 30% late in place of 5%, which must take the clk_core tree past its 350 ps
source constraints/shift.sdc
set_timing_derate -late 1.30 -cell_delay
