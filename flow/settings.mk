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
# Cells that no step may use, each pattern for its reason:
#   *x1p*_ASAP7* *xp*_ASAP7*  fractional drives, as in the platform's own list: they crowd pin access on the
#                             router's M1 and M2; the pattern also holds the delay cells HB1xp67 to HB4xp67
#   DFFHQx4_*                 has no scan twin of the same polarity (DFFHQN swaps for SDFH)
#   DFFLQ*                    negative-edge flops: every register takes the rising edge
#   DFFASRHQN*                set and reset flops: no scan flop of the kit has them
#   DHL* DLL*                 latches: the design has none, and each scan chain keeps to one clock
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
# Hold repair alone may take the kit's delay cells, in the slowest threshold voltage (flow/hold_cells.tcl).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# macro pins tied to a constant share a tie cell in groups of this many neighbours (flow/tie_share.tcl)
export TIE_GROUP = 64

# clock tree
# Buffers that placement added on paths with this much setup slack (ps) or more are taken out once the tree
# stands (flow/unbuffer.tcl).
export UNBUFFER_SLACK = 150

# routing
export GLOBAL_ROUTE_LAYER_FILL = 40
# No V4 or V5 cut within this distance (um) west of an SRAM's pin column, except in front of pins level with
# a supply strap (flow/route.tcl). A layout of release 1.2 kept 61 markers there after every reroute; with
# 0.5 its first detailed route cleared them all, and with 1.0 as well, one iteration later.
export PIN_COLUMN_VIA_KEEPOUT = 0.5
# Repairs on global routes aim past zero by these margins, in ps. Sign-off's own extraction read the worst
# setup at SS of the first routed layout 24 ps below the flow's reports, mostly on the clock trunk's wires.
# Hold is repaired at the clock tree with a margin, on estimates that follow the extraction rules.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 3
# Hold on global routes is repaired only where it misses by more than 1 ps: with a 5 ps margin, 58 missing
# ends at FF became 1,844 hold buffers, and at 0 the repair still padded the ends that had met narrowly (83
# ends, 1,777 buffers). A shift session also cannot see functional setup, and wider padding there reached
# functional input paths.
export ROUTE_HOLD_MARGIN = -1
# The patching stage repairs, on its own extraction and in each mode at FF and SS, the ends under the
# threshold, and aims them the margin past it. Sign-off's extraction read hold up to 3 ps below the flow's on
# the SRAM write data, and a top's flat timing can read hold inside a block worse than the block alone (by 4
# to 6 ps on other ASAP7 blocks), so the threshold leaves that margin at FF: at 3 ps sign-off read 2.2 ps at FF
# (release 1.4), at 9 ps 5.7 ps.
export ECO_HOLD_THRESHOLD = 10
export ECO_HOLD_MARGIN = 2
# The SS sessions mend slew and capacitance this many percent inside each limit. Sign-off's extraction read
# two scan-enable pins at 321.0 ps against 320 where the flow's read them below the limit.
export ECO_LIMIT_MARGIN = 3
# Functional setup at SS that the patching restores, in ps on the flow's extraction, which read 20 ps below
# sign-off's on release 1.0.
export ECO_SETUP_MARGIN = 45
# design rule margins, in percent of each limit
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# finish
export GDS_ALLOW_EMPTY = fake.*
