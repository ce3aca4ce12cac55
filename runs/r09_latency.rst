=============================================
r09: first-word latency under read-port load
=============================================

The specification recorded a miss of the 24-cycle bound: a 256-byte packet right after a 4,096-byte packet of its
context took 25 cycles with eight links ready and with credit. The latency run did not contain the case, so it was
added first, as a sweep of 28 points: bursts of 1,024, 4,096, 4,192 and 9,216 bytes at one beat a cycle, each
followed back to back by a packet of 33 to 256 bytes in the same and in the next context, on six and eight links.
4,192 bytes ends three beats into a cell, which the whole-cell bursts miss. On the RTL of commit 9421dcd the run
failed, and bench_max_first_word_latency_cycles read 27:

::

   latency: first-word latency 27 cycles, above 24   (4,192 bytes, then 64 or 256 bytes in the next context)

Cause. The cell buffer read one beat a cycle, which equals the input rate. While a burst runs at full rate, the
reads of cells already on their links fill the port, and a new cell's first two reads wait for the cycles that
they leave. The header word waits for the second read.

First proposal, broken in review. The first fix kept one read a cycle and reordered it (a four-beat gearbox FIFO and
four priority classes by words in hand). A cycle model of the written rules met the sweep at 20 cycles. An
independent review from the requirements and the specification alone, with a model of its own, broke it: mixed
traffic ahead of and behind the packet on six links gave 29 cycles (up to 38 found by search), a stream limit of
four let four links with ready low hold a new cell's second read for as long as they stayed low, stuck links held
stream slots for good, and all six links low in the same 11 of 64 cycles lost port cycles that never came back. The
review's model met every case with a second read a cycle from the other bank. The findings are rows DR-16 to DR-18 of
the design review.

Fix (commit 18ef97e). Each bank grants one read a cycle, at most one per gearbox. Reads of current cells come first,
the gearbox with the fewest words in hand first, then first reads and read-ahead in round robin per bank. The buffer
and east registers carry a beat for each bank, each gearbox takes one a cycle by tag into a FIFO of four beats, the
free list takes two releases a cycle, and the stream limit is gone. Eight links that stop together with full FIFOs
can owe one bank eight reads when they restart, which three beats do not cover: the no-pause assertion failed in
the backpressure and reset_core runs with three.

.. list-table::
   :header-rows: 1

   * - Figure (Verilator bench, seed 1)
     - Single read port (9421dcd)
     - Two reads a cycle (18ef97e)
   * - worst first-word latency, latency run with the sweep
     - 27 cycles
     - 20 cycles
   * - worst on the finer sweep outside the bench (1,024 to 9,216 bytes in steps of 256, and +96)
     - 27 cycles
     - 21 cycles
   * - workload throughput
     - 1.0 beat a cycle
     - 1.0 beat a cycle
   * - synthesis cells (FLOW-040)
     - 42,987
     - 50,011, area 13,707 to 15,033 um2

What was not done. The built design was the review's suggested fix, checked in the review's model, but its written
rules were not reviewed again. The latency run has no random mixed traffic around the measured packet, which is the
review's counterexample to the first proposal. The underrun argument covers reads requested at the four-beat limit;
a read requested later rests on the gearbox's no-pause assertion in every run.
