========================================
r10: throughput of short packets, a miss
========================================

The requirement asks for one beat a cycle for any packet mix while six reachable links have credit. Packets of 32
bytes or less in changing contexts make a one-beat burst of every beat, and the specification now derives the bound
(Throughput, Short packets). Each burst needs one state read and one write-back on the single-port CTX and REM
memories, one access a cycle, so the state port allows 0.5 beats a cycle when the contexts differ. Each such beat
also leaves as a padded one-beat cell of 72 link bytes, against 6 x 8 x 53/64 = 39.75 link bytes a cycle on six
links, which is 0.552 beats a cycle.

The small_packets run measures six mixes (Verilator, seed 1, 800 cycles after 200 of warm-up; seeds 1 to 24 stay
within 0.007):

.. list-table::
   :header-rows: 1

   * - Mix
     - Six links, ready 53 of 64
     - Eight links, always ready
     - Bound that binds
   * - 32 bytes, two contexts in turn
     - 0.5525
     - 0.5563
     - links (six), state port (eight)
   * - 16 bytes, two contexts in turn
     - 0.5563
     - 0.5550
     - state port
   * - 32 bytes, a new context each, from 256
     - 0.4975
     - 0.5012
     - state port

Two contexts reach slightly over 0.5 because queued write-backs of one context are merged. A probe of the context
memory found it busy in every cycle (445 reads and 355 writes in 800 cycles for two contexts).

Attempts. No attempt was built in RTL; the one considered was judged on the figures above. Taking a context's
state from the pipeline or the write-back queue without an SRAM read helps only when the same context returns while
its write-back is still queued, which is the two-context mix, and the links already bind that mix at 0.552 on six
links. The worst mix, a new context each beat, needs a read and a write of the state
for every beat on a memory with one port, so no ordering raises it above 0.5, and the padded one-beat cells would
stop it at 0.552 in any case. The bound is structural, set by the planned single-port state memories and by the cell
format, and the miss stays in signoff/pending with its figure. Packets of 33 bytes or more, every Ethernet frame
among them, keep 1.0 beat a cycle (workload run).
