=============================================================
r18: first-word latency in random traffic, a miss and its fix
=============================================================

The latency run swept long bursts and their followers but had no random traffic around the measured packet. It now
ends with six phases of 3,000 cycles. In each, one or two links (03, C0, 08, 24, 10 and 80) are kept for the measured
packets, and 16 background contexts send packets of 1 to 9,216 bytes (a quarter of them 32 bytes or less, a quarter
above 1,518) to destinations whose masks reach only the other six or seven links. Those links are always ready, ready
in 53 of 64 cycles or ready at random (85%), by phase. A measured packet of 33 bytes or more, in one of two further
contexts, is offered once its links have been idle for 32 cycles, between random packets of other contexts,
sometimes behind a short packet of its own burst or followed by one. It makes no more cells than its links can hold at
once. Input is offered in every cycle, no two one-beat bursts of different contexts follow each other, and the flush
timer is stopped. A packet whose window, from its first beat to its header word, holds a cycle without a beat is
outside the bound's conditions. It is timed and counted but not checked.

Runs. Seeds 1 to 200 of the latency run, through the new latency_seeds target, on the Verilator bench built from the
worktree's sources (the simulator build took -O0 here, which changes the time and not the cycles):

::

   latency run over seeds 1 to 200: 193 passed, 7 failed
   largest first-word latency in random traffic: 27 cycles (bound 24), seed 1: 248-byte packet of context 99
   behind 31 pending bytes, links 10, after 3070 bytes of context 13, followed by 5 bytes of its context, then 63
   bytes of context 29, other links ready 53 of 64 cycles, on link 4, first beat at cycle 30000

.. list-table::
   :header-rows: 1

   * - Figure
     - Sweep only (before)
     - With random traffic, seeds 1 to 200
   * - packets timed in random traffic under the bound's conditions
     - none
     - 20,198
   * - largest first-word latency
     - 20 cycles
     - 27 cycles (seed 1)
   * - packets above 24 cycles
     - 0
     - 7: 25 (seeds 19, 26, 50, 94, 177), 26 (seed 132), 27 (seed 1)
   * - largest per seed
     - 20
     - 21 in 68 seeds, 22 in 44, 23 in 52, 24 in 29, above 24 in 7
   * - packets with back-pressure in the window, not checked
     - none
     - 2,936, largest 24 cycles

Six of the seven misses had the other links ready in 53 of 64 cycles and one at random. Two were on link 4 alone and
five on a pair of links (C0 or 24).

Cause. A trace of seed 1 around cycle 30,000 shows the cell closing on time (eighth whole beat 7 cycles after the
first beat) and in link 4's slot 7 cycles after the eighth beat was taken, as the pipeline table gives. Its first read, in bank 0,
was requested and then waited 4 cycles, behind current-cell reads of links 6, 2 and 7 and a first read of link 0
that came before it in round robin. Its second read, in bank 1, waited 5 cycles behind current-cell reads of links 2
and 7 and first reads or read-ahead of links 0, 1 and 3. That read stays in the round-robin class until the header
word is sent. The header word followed 19 + 4 + (5 - 1) = 27 cycles after the first beat. The specification's count
of a and b (at most 3 each) takes only the cells of the packet's own burst, so under its stated conditions the bound
is missed whenever the other links carry enough cells. The read port rules do not exclude this contention, and the
requirement's "without contention" is not defined further in the specification. Two fixes were weighed: let a start read go ahead of
current-cell reads that hold enough words in hand, or count the measured cell's second read as a current-cell read
once its first read is granted. The first covers both waits, since a = 4 and b = 5 both came from reads that the round
robin or the current class put ahead.

Fix. A cell's first read while its gearbox holds no beat, and that cell's second read, are now start reads and rank
as a current read with 8 words in hand (PENISTONE-FTX specification, Data flow). Current reads with 8 words or fewer
are due within 4 cycles and still go first. The latency run then passed on all 200 seeds, built and run by make
latency_seeds::

   latency run over seeds 1 to 200: 200 passed, 0 failed
   largest first-word latency in random traffic: 20 cycles (bound 24), seed 53: 226-byte packet of context 102
   behind 26 pending bytes, links c0, after 8530 bytes of context 10, then 988 bytes of context 130, other links
   ready 53 of 64 cycles, on link 6, first beat at cycle 19770
   LATENCY SEEDS PASS

.. list-table::
   :header-rows: 1

   * - Figure, seeds 1 to 200
     - Release 1.1 scheduler
     - Start reads ranked
   * - largest first-word latency in random traffic
     - 27 cycles (seed 1)
     - 20 cycles (seed 53)
   * - seeds above 24 cycles
     - 7
     - 0
   * - largest of the sweep of bursts and followers
     - 20 cycles
     - 19 cycles
   * - backpressure drain of 5-beat cells, words a cycle a link
     - 0.905
     - 0.934

The underrun search (make underrun_search, 400 seeds) found no underrun with the fix, and 4 words in hand at the
closest grant, as before. The fix was reviewed afterwards from the requirements and the specification (PENISTONE-FTX
design review, section Fifth review). That review's model found a case that the random traffic does not make: five
other links starting cells in the 4 cycles before the measured cell give 26 cycles, which stays open.

What was not done. The first form of this record's check failed at seed 1, the bench's default, and stayed in; the
fix then made it pass. The gate-level runs and mutants were not run. The waits a and b were read from one
trace (seed 1), not measured in every trial, since the bench does not look inside the block, and the other six
misses were not traced. The spray queue's window of four entries was not seen to delay a measured cell in that
trace, but it was not ruled out in the others. Flushes inside a window, a disabled link beside the measured ones,
background masks that share a link with the measured packet and measured packets that make more cells than their
links hold are not in the traffic.
