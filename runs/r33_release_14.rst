======================================================================
r33: release 1.4, three RTL faults mended and the block laid out again
======================================================================

Release 1.3 had three faults in its RTL, each seen at the ports with inputs that the interface allows. Release 1.4
mends them in the sources, which also hold release 1.3's start-read rule (the patches of eco/ applied), and lays the
block out again with the same flow, outline and pin plan. The functional ECO of release 1.3 stays in the tree and runs
at the tag v1.3.

Faults and mends
================

First-word latency after power-up or a core reset. A gearbox kept its word cursor (cur_word, cur_beat) without reset
and formed its words in hand from it also while no cell was current. A cursor left at 1 to 3 by power-up, or by a core
reset that cut a cell inside a beat, made an idle gearbox report 29 to 31 words in hand, so the first read of its next
cell did not rank as a start read and waited behind every start read of the other links. The header of a link's first
cell then came 32 cycles after the packet's first beat, against the specification's 24, when the other links started a
wave of cells just before. The cursor is now reset. The other registers without reset were gone through for the same
kind of fault: each one that a decision reads is qualified by a valid or occupancy bit that is reset (slot_empty,
cur_active, fifo_count, read_active, the packer's stage valids, entry_valid, bus_req, reg_ack and others), and every
gated region sees the reset because its enable flop resets to one.

reg_ack across a core reset. The bridge released its request only once the core's acknowledge had crossed back. A
core reset between the acknowledge and the fall of reg_req cleared bus_ack, so reg_ack stayed high after reg_req fell
until the core had performed the access again after its init sweep (24 more clk_reg edges), and a write that software
had seen acknowledged was applied again. The bridge now drops its request as soon as it sees the acknowledge low
under an acknowledged request, which is inside the sweep, so the core does not perform the access again, and reg_ack
falls at the edge that samples reg_req low. The assertion request_held_until_answered allows this release, and a new
assertion, ack_falls_with_request, holds the port rule.

CREDIT_ERRORS. Returns at a count of 255 reached the register file as one event a cycle, with the rest in an 8-bit
backlog that saturated at 255. With two links returning at 255 in every cycle the backlog grew by one a cycle, and 800
returns counted 655. The sprayer now passes the number of such returns in each cycle (0 to 8), and the counter adds it,
saturating at 0xFFFFFFFF.

Tests
=====

Each case is a step of an existing testbench run and failed on the 1.3 RTL (commit 12b2b97) before the mend:

.. list-table::
   :header-rows: 1

   * - Step (run)
     - 1.3 RTL
     - 1.4 RTL
   * - first_cells_after_reset (reset_core): core reset cutting link 7's cell after 1, 2, 3, 5, 6 and 7 words, then
       the wave of seven cells and the measured packet
     - 32 cycles for each cut
     - 22 cycles
   * - the latency run's first wave after power-up, from random power-up states (make -f tools/sim.mk bench_powerup,
       seeds 1 to 10) and in the four-state simulator
     - 32 cycles on 11 of 12 seeds tried (22 on seed 2); 32 in the four-state simulator
     - @@POWERUP@@
   * - ack_across_core_reset (reset_core)
     - reg_ack still high 24 clk_reg edges after reg_req fell
     - low from the edge that samples reg_req low; the following reads return the right values
   * - credit_return_stream (registers): 400 cycles of returns at 255 on links 1 and 2
     - CREDIT_ERRORS +655
     - +800

The register port monitor of the bench had read reg_req at the wrong edge when reg_ack fell, and failed a new request
raised in the cycle after the fall; it now reads the request at the edge where reg_ack fell.

@@SIGNOFF@@
