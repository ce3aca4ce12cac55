export DESIGN_NAME = penistone_ftx
export PLATFORM = asap7

# floorplan
# outline frozen at RTL freeze: 52% of 7,363 um2 of cells and 6,461 um2 of SRAM at 1.6:1
export CORE_WIDTH = 206.874
export CORE_HEIGHT = 128.52
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_CHANNEL = 9.72
export DESCRIPTOR_STRIP_UTILIZATION = 50
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = flow/pdn.tcl

# scan
export SCAN_CHAINS = clk_core:21 clk_reg:1 clk_pp:2
export SCAN_MAX_LENGTH = 1000

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# routing
export GLOBAL_ROUTE_LAYER_FILL = 40
# Repairs on global routes aim past zero by these margins, in ps. Sign-off's own extraction read the worst
# setup at SS of the first routed layout 24 ps below the flow's reports, mostly on the clock trunk's wires.
# Hold keeps a smaller margin, since each further ps at FF cost about 600 buffers there, and the estimates
# on global routes follow the extraction rules.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 5
# Shift-mode hold is repaired in a session that cannot see functional setup, and at 10 ps its padding
# reached functional input paths, so shift mode keeps 3 ps, which the extraction-grade estimates allow.
export SHIFT_HOLD_MARGIN = 3
# design rule margins, in percent of each limit
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# finish
export GDS_ALLOW_EMPTY = fake.*
