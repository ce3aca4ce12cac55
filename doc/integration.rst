================================
PENISTONE-FTX integration notes
================================

PENISTONE-FTX is a hard block of 207.36 x 129.6 um in its trial outline (set again at RTL freeze), long side east-west,
placed in the slot between the traffic manager and the fabric MACs. It takes the traffic manager's 256-bit beat stream
on its west edge and drives eight fabric links on its east edge. The packet processor's descriptor bus passes through
it from the north edge to the south edge. Ports and registers are given in PENISTONE-FTX interface, and the design in
PENISTONE-FTX specification.

Placement and pins
==================

The pin sides assume the block is placed at R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - dq_* (traffic manager)
     - M4
   * - east
     - link<N>_* and link<N>_credit, link 0 at the north end
     - M4
   * - north, east two thirds
     - pp_in_valid, pp_in_data
     - M5
   * - south, east two thirds
     - pp_out_valid, pp_out_data
     - M5
   * - south, just west of the centre
     - clk_core, clk_pp
     - M5
   * - south, west third
     - reg_*, clk_reg, scan_clk, rst_core_n, rst_pp_n, rst_reg_n, scan_mode, scan_en, scan_in, scan_out
     - M5

The block uses M1 to M7 over its whole outline and has its supply straps on M8 and M9, so no top-level signal can cross
it. The descriptor bus is the only route through it. Inside, the bus is registered in a strip under the north pins
(stage 1) and in a strip above the south pins (stage 2), and the 544 wires between them cross the core on M5 and M7.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion in the block
     - Note
   * - clk_core
     - 1.0 GHz
     - at most 350 ps, skew at most 80 ps
     - chip PLL
   * - clk_pp
     - 1.1 GHz
     - at most 350 ps
     - packet processor PLL, asynchronous to the others
   * - clk_reg
     - 100 MHz
     -
     - asynchronous to the others
   * - scan_clk
     - 100 MHz
     -
     - shift mode only

Every clock must run while its reset is low. The timing models carry the block's clock insertion.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input budget
     - Output budget
   * - dq_*
     - clk_core
     - 400 ps
     - 400 ps
   * - link<N>_valid, _ready, _data, _first, _last
     - clk_core
     - 550 ps
     - 550 ps
   * - link<N>_credit
     - clk_core
     - 500 ps
     -
   * - pp_in_*, pp_out_*
     - clk_pp
     - 410 ps
     - 410 ps
   * - reg_*
     - clk_reg
     - 4 ns
     - 4 ns
   * - scan_in, scan_out, scan_en (shift)
     - scan_clk
     - 4 ns (40%)
     - 4 ns (40%)

A budget counts from the mean arrival of the clock at the block's registers, not from its clock pin. An input budget of
400 ps lets the top's path reach the pin up to 400 ps after that mean arrival, and the block needs no hold beyond it
(minimum delay 0). An output budget of 550 ps leaves the top 550 ps from the pin to its capturing register, and the
output changes no earlier than the mean arrival. The top balances its registers at these interfaces to the block's mean
arrival, which the timing models give. The block's port registers are held close to that mean. The budgets assume each
input is driven by BUFx2_ASAP7_75t_R and each output loaded with 10 fF, so a weaker driver or a larger load needs a
buffer at the top.

Resets and start-up
===================

Each reset port is asynchronous and is synchronized inside the block by two flops, for both assertion and release. A
reset must be held low for at least four cycles of its clock with the clock running. It clears the flops at the third
or fourth edge after the port falls, and ends at the second or third edge after the port rises. Start-up runs in this
order:

#. Hold rst_core_n, rst_pp_n and rst_reg_n low for at least four cycles of their clocks.
#. Release them. Keep pp_in_valid low until the fourth clk_pp edge after rst_pp_n rises. A descriptor at that edge or
   later passes.
#. The core clears CTX and MASK in a 256-cycle sweep. A register access issued meanwhile is acknowledged after the
   sweep, and STATUS bit 0 shows its end.
#. Write UNIT, FLUSH_HALF if the default of 512 does not suit, one MASK_DATA per reachable destination (after its
   MASK_ADDR), CREDIT<N> for each link, LINK_ENABLE, and last CONTROL bit 0 (block enable).

Each reset can be applied alone, with the effects stated in PENISTONE-FTX interface, section Clocks and resets. Two of
them need care at the top:

- A core reset cuts cells in flight, and link<N>_valid can fall in the middle of a cell. The fabric MACs must discard a
  cell that ends without link<N>_last.
- Credit pulses are ignored only during the core reset and the sweep. Credits for cells sent before the reset that
  return later would count, so CREDIT<N> must be loaded after the link's outstanding credits have returned, or the MAC's
  credit state reset with the core.

Register port
=============

The register port is a four-phase request/acknowledge on clk_reg with a 16-bit byte address and 32-bit data. The bridge
holds the request while it crosses into clk_core and back, so reg_ack rises at the third clk_reg edge after the request
is taken, and later during the sweep (PENISTONE-FTX interface, section Register port). No access is lost across a core
reset.

Supply and IR drop
==================

VDD and VSS are block pins as straps on M8 and M9 over the whole outline. The top connects its grid to the M9 straps
along their length. The block holds static drop to 3% of the supply per rail, measured from those straps with each SRAM
at 1 mW. The drops of the chip's grid and the block add, so the chip's grid down to the block's straps must fit in what
remains of the chip's limit after the block's 3%.

Hand-off views
==============

``make handoff`` builds the views from the routed design into build/handoff/. The GDS holds every standard cell
as an instance of its library layout. The SRAM macros have no layout in the kit, so they stand in the GDS as empty
cells of their own names, to be replaced by the memory layouts at the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - penistone_ftx.gds
   * - abstract
     - penistone_ftx.lef
   * - timing models, one for each corner
     - penistone_ftx_SS.lib, penistone_ftx_TT.lib, penistone_ftx_FF.lib
   * - netlist with scan
     - penistone_ftx.v
   * - parasitics, one for each corner
     - penistone_ftx_SS.spef, penistone_ftx_TT.spef, penistone_ftx_FF.spef
   * - constraints by mode
     - penistone_ftx_func.sdc, penistone_ftx_shift.sdc
   * - clock trunk report, insertion and skew for each region
     - penistone_ftx_trunk.rpt

Each timing model is written with its corner alone, so the FF model carries the fast clock-to-output. The models leave
out the port drivers, which the top adds. The SRAM macros have a typical view only, so the SRAM arcs inside the SS and
FF models, and every figure that rests on them, are estimates.

Scan
====

Scan uses 24 chains of at most 1,000 flops: chains 0 to 20 on clk_core, 21 on clk_reg, and 22 and 23 on clk_pp. Chain i
runs from scan_in[i] to scan_out[i]. To shift, set scan_mode and scan_en to 1 and clock scan_clk at up to 100 MHz.
scan_mode selects scan_clk for all three domains, and scan_en opens every clock gate. The chain lengths and order are in
the netlist. The ASAP7 scan flop has an inverting output only, so a chain can invert its data, and the netlist gives
each chain's polarity. Only shift is a timed test mode. A capture cycle (scan_mode 1, scan_en 0) is not timed. In
functional mode scan_mode and scan_en must be 0, and scan_out carries functional data to be ignored.

Known limits
============

- Packets of 32 bytes or less in alternating contexts run at about half a beat a cycle (0.557 measured for 32-byte
  packets over six links). Throughput of one beat a cycle is guaranteed for packets of 33 bytes or more, which includes
  every Ethernet frame, while six reachable links have credit and take 53 of 64 cycles, and contexts return within
  FLUSH_HALF cycles.
- A packet of 32 bytes or less alone in its burst can wait in its context's remainder until the flush, between
  FLUSH_HALF and 2 x FLUSH_HALF cycles plus the flushes chosen before it. The 24-cycle latency bound covers packets of
  33 bytes or more without contention or input bubbles, except a packet that starts a cell late in a long burst of its
  context at full rate, which can exceed it (PENISTONE-FTX specification, section Pipeline and latency).
- A cell goes to the destination of its first byte's packet, so a packet of another destination that shares the cell
  goes there too. Every packet whose destination differs from that of the bytes its context holds pending is counted
  in DEST_ERRORS, at a burst's start and inside a burst alike.
- A descriptor in the two stages when rst_pp_n asserts is lost.
