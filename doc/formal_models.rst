======================
Packer protocol models
======================

The packer owns the only protocol state of the block that a pipeline reads and writes back later: the context state in CTX and the REM pair, with the pending, aged and chosen vectors of the flush timer. Two Murphi models checked it with rumur before the packer RTL was written. ``formal/packer_pipeline.m`` follows the context pipeline cycle by cycle. ``formal/messages.m`` treats the same state, the spray queue and link credit as messages between agents, where a message that the receiver's state does not expect is an error. ``formal/run_models.sh`` builds and runs both (``make model``). It is not part of CI.

Both models are at the smallest size where requests collide: two contexts, and in the message model two links. Bytes are abstract. A beat holds two units (a unit stands for 16 bytes), a cell holds at most two beats, and sequence numbers count modulo 2.

Results
=======

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - packer_pipeline.m
     - 1,489,056
     - 148 s
     - no error
   * - messages.m
     - 3,688,800
     - 84 s
     - no error

Run times are with two threads. Each run includes the liveness check.

Pipeline model
==============

Each rule firing is one clock cycle. The input offers an idle cycle or a beat of either context (a full beat inside a packet, or an EOP beat of one or two units), and the flush timer may tick in any cycle, so every FLUSH_HALF from 1 up and bursts that span a tick are covered. The stages are the input register, the CTX read, the resolve with bypass, merge stages 1 and 2, and the write-back queue of two entries in front of the single CTX port. The model checks:

- ownership: at most one burst or flush owns a context's state between its resolve and its write-back, and no resolve takes a stale state;
- no lost write-back: once nothing of a context is in flight, CTX holds its newest state;
- byte conservation: once no beat of a context is in flight, the bytes accepted equal the bytes sent in cells plus the remainder;
- order: every cell of a context carries the next sequence number;
- the flush timer: a flush sends only a remainder that has been pending across two ticks;
- liveness: from every state the pipeline can drain and every remainder can be flushed. Deadlock is covered by this check, since the cycle rule is always enabled.

Rules fixed by the model
------------------------

These rules are part of the design. The packer RTL follows them except where Differences in the RTL says otherwise.

1. A beat starts a burst unless the beat accepted before it was of the same context and was not an EOP followed by an idle cycle. A flush beat is a burst of its own.
2. A burst start reads CTX and REM in the read stage. A read wins the port, and the write-back queue drains in order in cycles without a read.
3. The resolve takes the newest copy in this order: merge stage 2, the newest write-back queue entry of the context, then the read data. Merge stage 1 never holds the context of a burst start (the ownership check proves it), so it needs no bypass.
4. The write-back enters the queue when the burst's last beat leaves merge stage 2. It sets pending when a remainder is left, unless a later burst of the same context is in the read or resolve stage. In that case the later burst owns the pending bit.
5. A burst read clears pending, aged and chosen of its context. In a cycle that has both a timer tick and a read, the read wins.
6. At a tick, chosen is ORed with pending AND aged, then aged is loaded from pending, both after the clear of rule 5.
7. The flush controller starts a bubble only when no packet is open after the current handshake, so a flush never splits a packet. It handles one flush at a time and takes the lowest chosen context.
8. The flush beat takes the first cycle of the two-cycle bubble, and the second stays empty. The next input beat is then two stages behind the flush, like any later burst of the same context.
9. A flush whose chosen bit is clear when it reaches the read stage does nothing: it makes no read, no write-back and no cell, and is not counted. A flush that reads a context with no remainder makes no cell and leaves the sequence number unchanged.
10. With a write-back queue of D entries, dq_ready may be high in the next cycle only while the queued write-backs plus the bursts accepted and not yet written back number fewer than D + 2. This was checked at D = 2 only.

A flushed remainder has therefore waited between FLUSH_HALF and twice FLUSH_HALF cycles, plus the bubble.

Counterexamples
---------------

Each was found with one rule above removed or changed. The test cases under ``tests/cases`` record them, and the flush run repeats them at the ports with FLUSH_HALF of 1 to 4.

.. list-table::
   :header-rows: 1

   * - Change
     - Trace
     - Rule
     - Test case
   * - write-back always sets pending
     - A one-beat packet of context 0 leaves a remainder. A two-beat packet of context 1 follows, then a burst of context 0 that reads two cycles before the first write-back reaches the queue. That write-back sets pending again. Two ticks choose context 0, and its flush lands behind the burst and resolves while the burst still owns the state (12 cycles).
     - 4
     - model_stale_pending.txt
   * - a burst read does not clear chosen
     - Context 0 is chosen at a tick in the cycle in which a one-beat packet of context 0 is accepted. The burst reads first, and the flush placed behind it resolves while the burst owns the state (12 cycles).
     - 5
     - model_flush_cancel.txt
   * - a tick overrides the read's clear
     - As above, but the burst's read falls in a tick cycle and its clear of chosen is lost (12 cycles).
     - 5, 6
     - model_tick_read_same_cycle.txt
   * - flush beat in the second bubble cycle
     - A beat of context 0 is accepted directly behind the flush of context 0. It resolves in the cycle in which the flush is in merge stage 1, before the flush's write-back (14 cycles).
     - 8
     - model_flush_slot.txt
   * - dq_ready limit D + 3
     - One-beat packets alternate between the contexts. Each needs a read and a write-back, the reads keep the port, and the third write-back finds the two-entry queue full (8 cycles).
     - 10
     - model_writeback_queue_full.txt

Left out
--------

The cell buffer write, the close stage, the MASK read and the spray queue are in order and hold no context state, so cells are checked when merge makes them. The close stall, the close of a cell 8 cycles after its first beat, destinations and the destination error count, byte values, reset and FLUSH_HALF = 0 are not modelled. Sequence numbers modulo 2 catch a gap or a repeat of one cell, but not a skip of two. With modulo 4 the model ran past five minutes (more than 9 million states), so it was cut to 2.

Message model
=============

The agents are a burst per context, the flush engine, the context state, the flush timer, the spray queue of two entries, and two links, each with a credit counter, a receiver that holds one cell and a credit return in flight. The packer sends its reads and write-backs to the context state on one ordered path, which is the pipeline with its bypass. The context state answers a read with a grant, or a cancelled flush with a cancel. A burst reserves a queue entry when it starts, and a cell closes into the queue. Either of the two oldest entries can be picked by an enabled link with credit, and the pick sends it to that link's receiver. When both links are disabled, the oldest entry is dropped. Link enables and credit loads are register writes that can come at any time the rules allow. The model checks ownership (a read of an owned context, a write-back from a requester that does not own it, a reply nobody asked for), stale reads, sequence order at close, a close into a full queue, a cell sent to a full receiver, a credit return at the maximum, a cell delivered twice, and, as liveness, that cells drain and contexts are released.

Rules fixed by the model
------------------------

1. The read of a burst is sent only after the write-back of the previous burst or flush of its context. This is the ordered path, and the pipeline model shows that the bypass gives it.
2. A flush starts only when no burst is between its grant and its write-back, which is what the bubble gives. Bursts whose reads are already on the path are allowed, and they cancel the flush.
3. A cancelled flush read is answered without looking at the owner of the context.
4. A burst reserves its queue entry before it reads, and a flush does the same, so a close never finds the queue full.
5. A credit load (a CREDIT<N> write) is made only while link N is disabled and holds no cell and no credit return in flight.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Change
     - Trace
     - Rule
     - Test case
   * - a burst read does not clear chosen
     - A burst of context 0 leaves a remainder, and the next burst of context 0 sends its read. Two ticks choose context 0, and the flush read follows on the path. The burst is granted first, and the flush read finds context 0 owned (11 steps).
     - pipeline rule 5
     - model_flush_cancel.txt
   * - credit load at any time
     - One cell leaves on link 0 with its only credit. The receiver frees it and the return is in flight when CREDIT0 is loaded with 1. The return then arrives at the maximum, and link 0 has one credit more than its receiver has room for (11 steps).
     - 5
     - model_credit_load_in_flight.txt

Left out
--------

The gearbox slot, read scheduler and FIFO, round robin and the preference for idle links, the four-entry pick window (two entries here), reachability masks (one destination reachable on both links), MASK writes, credit counts above 1, packet bytes and the flush timer's cycle timing are not modelled.

Differences in the RTL
======================

The packer RTL was written after the models and differs from them where the table says. The differences were not
model-checked. The run named in the table covers each one at the ports, checking every byte, the order and the
sequence numbers. The rules that the design follows are stated in PENISTONE-FTX specification, sections Flush and
Back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 14 30 38 18

   * - Rule
     - Model
     - RTL
     - Covered by
   * - flush and open packets (pipeline rule 7)
     - A bubble starts only when no packet is open, so a flush never splits a packet.
     - A flush can take an input slot between two beats of a packet of another context. The flush's state is held
       apart from the running burst's state.
     - flush
   * - write-back queue and bypass (pipeline rules 2, 3 and 10)
     - Two entries, written in order. The resolve takes merge stage 2, then the newest queue entry, then the read
       data. dq_ready needs the queued write-backs plus the bursts that owe one to stay below D + 2.
     - Four entries with at most one for each context. A write-back of a queued context replaces that entry, and the
       lowest entry is written in cycles without a read. The resolve takes the write-back about to enter the queue,
       then the queue, then the read data. dq_ready needs the entries plus the state reads that owe a write-back to
       stay at or below 3.
     - flush, with 16-byte packets in alternating contexts; small_packets
   * - pending at the write-back (pipeline rule 4)
     - The write-back sets pending unless a later burst of the context is in the read or resolve stage.
     - The write-back sets pending at the edge at which the burst's last beat leaves merge, the earliest edge at which
       a later burst of the context can read, and a read at that edge wins. The stale-pending case cannot arise, so no
       such guard exists.
     - flush (the stale write-back case)
   * - cancelled flush (pipeline rule 9)
     - A flush whose chosen bit is clear reaches the read stage and does nothing there.
     - A flush is not injected when its context is no longer chosen or was read at the previous edge, and its bubble
       stays empty. Only a burst that reads the state in the cycle in which the bubble starts, or in the next one, can
       cancel a flush this way.
     - flush
   * - queue entry for a close (message rule 4)
     - A burst or flush reserves its spray queue entry before it reads.
     - No entry is reserved. The reserve of 5 free queue entries on dq_ready covers every close still in flight.
     - backpressure, and the depth 16 and 32 runs of make queue_depth
