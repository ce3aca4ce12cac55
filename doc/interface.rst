=======================
PENISTONE-FTX interface
=======================

This manual gives what is seen at the ports and registers of ``penistone_ftx``. It is complete enough to write a checker from. Cycle counts are clk_core cycles unless another clock is named.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk_core
     - in
     - 1.0 GHz core clock (dequeue, packer, buffer, sprayer, gearboxes, register file)
   * - clk_pp
     - in
     - 1.1 GHz packet processor clock, asynchronous, clocks the two descriptor stages only
   * - clk_reg
     - in
     - 100 MHz register port clock, asynchronous
   * - scan_clk
     - in
     - 100 MHz test clock, drives every domain when scan_mode is 1
   * - rst_core_n, rst_pp_n, rst_reg_n
     - in
     - active-low resets, one for each domain, synchronized inside by two flops
   * - scan_mode, scan_en
     - in
     - 0 in functional mode, 1 in scan shift
   * - scan_in[23:0], scan_out[23:0]
     - in, out
     - scan chains 0 to 20 on clk_core, 21 on clk_reg, 22 and 23 on clk_pp

A reset port must be held low for at least four cycles of its clock. A reset ends when its synchronizer releases, which is the second rising edge of the domain's clock after the port rises. Every flop uses a synchronous reset, and the clocks must run during reset.

Reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - Clears the packer, the buffer, the spray queue, the credits, the link enables and block enable, and every counter. Cells in flight are lost and link valids fall. dq_ready is low at every clk_core edge from the third after rst_core_n falls, and link<N>_valid from the fifth at the latest, one edge later each when the fall meets the synchronizer's setup window. A beat taken at one of the first two edges is lost with the cells in flight. After release the block clears CTX and MASK in a 256-cycle sweep, with dq_ready low. Credit pulses are ignored during the reset and the sweep. A register request waiting in the bridge is acknowledged after the sweep, and one already acknowledged is not performed again.
   * - rst_pp_n
     - Clears the two descriptor valid bits at the third clk_pp edge after rst_pp_n falls (the fourth when the fall meets the synchronizer's setup window), and a descriptor in the stages at that edge is lost. pp_out_data keeps its last value. The packet processor must keep pp_in_valid low until the fourth clk_pp edge after rst_pp_n rises, because the synchronizer can release one edge late when the rise meets its setup window. A descriptor presented at the fourth edge or later passes.
   * - rst_reg_n
     - Clears the bridge. reg_ack falls, and an access in progress is abandoned: a write that has already reached the core completes there, a read result is discarded. The core side is not reset.

Dequeue port (west)
===================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - dq_valid
     - in
     - a beat is offered
   * - dq_ready
     - out
     - the block takes the beat at this edge when dq_valid is also high (registered output)
   * - dq_data[255:0]
     - in
     - byte k of the beat is dq_data[8k+7:8k]
   * - dq_sop, dq_eop
     - in
     - first and last beat of a packet (both on a one-beat packet)
   * - dq_bytes[5:0]
     - in
     - valid bytes on an EOP beat, 1 to 32, from byte 0 up; 32 on every other beat
   * - dq_context[7:0]
     - in
     - packing context, constant within a packet
   * - dq_dest[10:0]
     - in
     - fabric destination, constant within a packet

The block takes a beat only at an edge at which dq_valid and dq_ready are both high. dq_valid may fall, and the beat change, before the beat is taken. The beats of a packet are consecutive, with no beat of another packet between them. Bytes of an EOP beat above dq_bytes are ignored.

dq_ready is low during core reset, during the init sweep, while block enable is clear, one cycle after free cells fall to 4 or free queue entries to 5 (the counts that STATUS shows) or the context write-back queue fills (PENISTONE-FTX specification, section Back-pressure), and for flush bubbles. A bubble holds dq_ready low for two cycles for each timeout flush. The flush cell is timed as a one-beat burst taken at the first edge at which its bubble holds dq_ready low. When a burst of the same context cancels a flush whose bubble has started, the bubble stays empty (Requests that meet). A bubble can fall between two beats of a packet.

Link ports (east)
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - link<N>_valid
     - out
     - a word is offered, N = 0 to 7
   * - link<N>_ready
     - in
     - the MAC takes the word at this edge when valid is also high
   * - link<N>_data[63:0]
     - out
     - header or payload word
   * - link<N>_first
     - out
     - high on the header word of a cell
   * - link<N>_last
     - out
     - high on the final word of a cell
   * - link<N>_credit
     - in
     - each cycle with link<N>_credit high returns one cell credit

A cell is sent as one header word followed by the payload words, with no idle cycle inside the cell other than link<N>_ready low. A cell of B beats has 4B payload words, and a cell of one beat is padded with four zero words. Payload word w of a beat holds bytes 8w to 8w+7 of that beat, byte 0 in bits 7:0. Once link<N>_valid is high, the word is held until link<N>_ready is high. While link<N>_valid is low, link<N>_first and link<N>_last are low and link<N>_data holds the last word offered (unknown before the first word offered after power-up or a core reset).

Header word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - destination
   * - 18:11
     - context
   * - 34:19
     - sequence number of the cell within its context
   * - 42:35
     - payload byte count minus one (0 to 255)
   * - 50:43
     - byte offset of the first packet start in the cell
   * - 51
     - a packet starts in the cell
   * - 55:52
     - unit number
   * - 63:56
     - check byte, the XOR of header bytes 0 to 6

The payload byte count is 32 times the number of beats written for an ordinary cell, 32 for a one-beat cell padded to 64 bytes, and the remainder's count (1 to 31) for a flush cell. Bytes past the payload count are zero. When no packet starts in the cell, bits 51 to 43 are zero.

Cell rules
==========

The packer appends each burst's bytes to its context's remainder and writes every whole beat into the open cell. A burst ends at an EOP beat that is followed by a beat of another context or by a cycle without a handshake. An open cell is closed when it holds 8 beats, when its burst ends, or by age, whichever comes first. By age, a beat that would be written 8 or more cycles after the cell's first beat starts a new cell, and the cell closes with the beat written 7 cycles after its first, or in that cycle without one. A closed cell that holds one beat is padded to 64 bytes. The remainder (0 to 31 bytes) is kept for the context's next burst or sent by the flush timer as a padded cell. The sequence number counts every cell of a context, flush cells included, and wraps at 65,536.

A cell's destination is that of its first byte's packet, so bytes of a later packet in the same cell go to that destination. A context must keep one destination while it holds pending bytes, which are bytes not yet written into a cell: its remainder between bursts and the carried bytes inside a burst. Their destination is that of the first of them. A packet whose destination differs from it counts one in DEST_ERRORS, whether the packet starts a burst or follows inside one, and its bytes are packed under the pending bytes' destination until those bytes are sent. A packet that starts with no bytes pending in its context sets the destination.

Flush. Every FLUSH_HALF cycles the block chooses each context that is both pending and aged, then loads aged from pending. A context is pending while it holds a remainder. Chosen contexts are flushed one at a time, lowest context first, each with its two-cycle bubble on dq_ready (Dequeue port), at most one flush every three cycles. The flush timer and its flushes also run while block enable is clear. When a burst reads its context's state, the context's pending, aged and chosen bits are cleared, so a flush already chosen for it is cancelled. The write-back at the burst's end sets pending again if a remainder is left.

Spraying
========

Each cycle the sprayer looks at the four oldest queue entries. A link is eligible for an entry when its bit is set in the entry's mask, it is enabled, its credit is above zero and its next-cell slot is empty. The oldest entry with an eligible link takes one, and the next-oldest entry with an eligible link other than that one takes a second. Among an entry's eligible links, those whose gearbox holds no cell are chosen first, by round robin; a link that is still sending a cell is chosen only when the entry has no idle eligible link. Each pick decrements the link's credit. An entry whose mask, ANDed with the link enables, is empty is dropped, its cell freed and the drop counter incremented. An entry that only waits for credit or for a slot stays.

Clearing a link's enable stops new picks for it at once. The gearbox still sends its current cell and the cell in its slot.

Descriptor bus
==============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - pp_in_valid, pp_in_data[543:0]
     - in (north)
     - descriptor from the packet processor, on clk_pp
   * - pp_out_valid, pp_out_data[543:0]
     - out (south)
     - the same descriptor exactly two clk_pp edges later

pp_out_data holds its last value while pp_out_valid is low.

Register port
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - reg_req
     - in
     - request, four-phase
   * - reg_ack
     - out
     - access done; reg_rdata is valid while reg_ack is high
   * - reg_write
     - in
     - 1 for a write
   * - reg_addr[15:0]
     - in
     - byte address, bits 1:0 ignored
   * - reg_wdata[31:0]
     - in
     - write data
   * - reg_rdata[31:0]
     - out
     - read data

All register port signals are synchronous to clk_reg. reg_req rises with reg_addr, reg_write and reg_wdata stable, and they stay stable until reg_ack rises. reg_req then falls and the block drops reg_ack. A new request may rise once reg_ack is low. No request is acknowledged while the bridge or the core is in reset, or during the init sweep. reg_rdata changes only at the clk_reg edge at which reg_ack rises and holds that value until the next acknowledge, so while reg_ack is low it shows the last acknowledged value. When a write is acknowledged it repeats the data of the core's last read, which has no meaning for the write.

Access time. The bridge takes a request at the clk_reg edge that samples reg_req high and the previous acknowledge low. After a bridge reset the first request is taken at the third clk_reg edge after the reset ends at the earliest. The request crosses to clk_core through two flops, and the core raises its acknowledge at the fourth clk_core edge after the bridge's request, the eighth for a MASK_DATA read and the ninth for a MASK_DATA write, one edge later for each cycle in which a cell close holds the MASK port. The acknowledge crosses back through two flops, and reg_ack rises at the third clk_reg edge after the edge that took the request, or later when the core has not acknowledged within one clk_reg period. reg_ack falls at the edge that samples reg_req low, also when a core reset came between the acknowledge and that edge. The bridge takes the next request from the third clk_reg edge after that edge, or from the first when a core reset came after the acknowledge. During the init sweep the core takes no request.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x46545801
     - block identifier
   * - 0x0004
     - STATUS
     - RO
     - 0
     - bit 0 init done; bits 13:8 free cells; bits 21:16 free queue entries
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - bit 0 block enable
   * - 0x000C
     - LINK_ENABLE
     - RW
     - 0
     - bits 7:0, one per link
   * - 0x0010
     - FLUSH_HALF
     - RW
     - 512
     - bits 15:0, half the flush timeout in cycles; 0 stops the flush timer
   * - 0x0014
     - UNIT
     - RW
     - 0
     - bits 3:0, unit number for the header
   * - 0x0020 + 4N
     - CREDIT<N>
     - RW
     - 0
     - bits 7:0; a write loads the credit counter of link N (only while link N is disabled with nothing in flight, see Requests that meet), a read returns its count
   * - 0x0040
     - MASK_ADDR
     - RW
     - 0
     - bits 10:0, destination for MASK_DATA
   * - 0x0044
     - MASK_DATA
     - RW
     - 0
     - bits 7:0; a write stores the reachability mask of MASK_ADDR's destination, a read returns it
   * - 0x0060 + 4N
     - CELLS<N>
     - RO
     - 0
     - cells sent on link N (counted at the last word), wraps
   * - 0x0080
     - DROPS
     - RO
     - 0
     - cells dropped for an empty mask
   * - 0x0084
     - FLUSHES
     - RO
     - 0
     - flush cells made
   * - 0x0088
     - DEST_ERRORS
     - RO
     - 0
     - destination changes of a context with bytes pending
   * - 0x008C
     - CREDIT_ERRORS
     - RO
     - 0
     - credit returns at a count of 255, which leave the count at 255

Bits outside the fields read 0, and writes to them are ignored. Reads of other addresses return 0, and writes to them or to RO registers are acknowledged and ignored. Counters saturate at 0xFFFFFFFF except CELLS<N>, which wrap.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - MASK write against a lookup of the same row
     - A cell whose MASK lookup happens before the write uses the old mask, later ones the new. Every cell closed after reg_ack rises uses the new mask.
   * - Credit return in a pick cycle for the same link
     - Both count: the counter moves by the return less the pick. A return at 255 in a pick cycle also counts in CREDIT_ERRORS, and the count stays 255.
   * - Credit load in a pick cycle
     - The load wins, and the pick's decrement is lost.
   * - Credit load against a credit return on the same link
     - The load wins, and the return is lost. Software must therefore load CREDIT<N> only while link N is disabled and has no cell or credit return in flight, which is how the link is brought up after a reset.
   * - Flush against a burst of the same context
     - A burst that reads the context's state first cancels the flush (a bubble already started for it stays empty), and its bytes follow the remainder in order. A flush that reads the state first sends the remainder, and the burst finds no remainder.
   * - Link disable against a read-ahead
     - Reads already granted complete, and the gearbox sends its current and slot cells.
   * - Register access during the init sweep
     - reg_ack waits for the sweep to end.
   * - Register access across a reset of one domain
     - An access that is in progress when the bridge or the core is reset can be performed twice: once before the reset and again after it, if reg_req is still high and reg_ack has not risen. An access acknowledged before a core reset is not performed again, and reg_ack falls when reg_req falls. A MASK_DATA write performed after a core reset stores the mask of destination 0, because the reset returns MASK_ADDR to 0. Any other write gives the same result when it is performed again, so only the order of side effects can differ.
   * - UNIT write against cells in flight
     - A header formed after the write is accepted in the core carries the new unit number. A cell already picked when reg_ack rises can carry either value. Every cell picked after reg_ack rises carries the new one.
   * - Link disable against a pick
     - A pick decided in the cycle before the LINK_ENABLE write takes effect is still sent. No cell is picked for the link after reg_ack rises.
   * - Drop against a second pick
     - A drop takes the place of a second pick, so an entry is dropped only in a cycle with at most one pick. At most one entry is dropped a cycle.
   * - Credit returns at 255 on several links at once
     - Each raises the credit error counter by one. The returns that one clk_core edge samples are added together, and a read taken from the third edge after it on counts them.
