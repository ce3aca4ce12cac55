======================
Packer protocol models
======================

The packer owns the only protocol state of the block that a pipeline reads and writes back later: the context state in CTX and the REM pair, with the pending, aged and chosen vectors of the flush timer. Two Murphi models checked it with rumur before the packer RTL was written. ``formal/packer_pipeline.m`` follows the context pipeline cycle by cycle. ``formal/messages.m`` treats the same state, the spray queue and link credit as messages between agents, where a message that the receiver's state does not expect is an error. ``formal/run_models.sh`` builds and runs both (``make model``), together with the read scheduler model of the egress (Read scheduler model) and the read bank model (Read bank model). It is not part of CI.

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

Read scheduler model
====================

``formal/read_sched.m`` follows the read scheduler and the gearboxes cycle by cycle by the written rules of
PENISTONE-FTX specification, sections Data flow and Pipeline and latency, without reference to the RTL. One firing of
the rule "cycle" is one clock cycle, and the rules "pick" that fire between two cycles are the sprayer's picks of that
cycle. ``formal/read_sched_trace.py`` replays a counterexample by the same rules, compares every state with the
checker's trace and prints it cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - banks
     - two, each granting at most one read a cycle, at most one grant a gearbox a cycle
   * - requests
     - a gearbox requests the next beat of its current cell, or once those reads are issued the next beat of its slot
       cell, while it holds fewer than four beats. The bank is bit 0 of the beat.
   * - words in hand
     - 4 x held - word at the start of the cycle, the word sent in that cycle included
   * - kinds
     - current read (the header has been taken), start read (a first read while the gearbox holds no beat, and the
       second read of a cell whose first read was granted as one), other (first reads and read-ahead, and a cell's
       third and later reads before its header)
   * - rank, release 1.3
     - a current read is due at t + W - 4, start reads at r + 5 and r + 7, where r is the first cycle in which the
       first read was requested as a start read, and a start read past due ranks as due in the current cycle. Earliest
       due first, a current read before a start read at the same due cycle, then round robin.
   * - rank, release 1.2
     - a start read ranks as a current read with 8 words in hand, and ties go by round robin
   * - round robin
     - one pointer a bank, set past every grant of that bank. Other reads are granted only when no current or start
       read waits in the bank.
   * - data
     - a beat granted in cycle n is in the FIFO from n + 4. A word is taken in each cycle with link<N>_ready high, and
       a cell of one beat sends four padding words after its data.
   * - header
     - taken in the first cycle with link<N>_ready high once the previous cell's last word has gone, the first read
       was granted 5 or more cycles before and the second 3 or more (the first alone for a one-beat cell)
   * - slot
     - a pick in cycle p fills an empty slot, and the cell requests from p + 1. The slot empties when the cell's header
       is taken, and the sprayer can fill it from the next cycle. At most two picks a cycle.

The model checks three properties:

- no pause inside a cell: an error is raised when a current read is granted with fewer than 4 words in hand, and when a
  gearbox has a cell under way and link<N>_ready high with no word in its FIFO. Every gearbox is checked.
- first-word latency: a cell picked for the measured gearbox while it holds no cell, with its link held ready, has its
  header taken at most 5 + LATENCY_EXTRA cycles after its first request. With LATENCY_EXTRA = 5 this is the header time
  with no wait plus 5 cycles, the 24 cycles of the requirements.
- the same latency check bounds the measured gearbox's wait for its start reads. No bound is checked for reads of
  other kinds (see Left out).

The model starts from an idle block with both round-robin pointers at any value. The rules treat every gearbox alike
except for its place in the round robin, and the pointers start anywhere, so the measured gearbox is the last one
without loss. The environment can only pick cells as the sprayer does, at most two a cycle and into empty slots, and
holds no other link's ready low in the runs below.

Sizes and reductions
--------------------

The runs of ``make model`` use eight gearboxes and these reductions, set by constants of the model:

- every link takes one cell, of 8 beats (LENGTHS = 1). Lengths of 1, 3 and 2 beats are available.
- the links other than the measured one are always ready (READY_LOW = false).
- the first pick comes at most 3 cycles before the measured pick (WINDOW = 3). Other picks can come at any time until
  the measured header, and the run ends there (STOP_AFTER_MEASURE).

With mixed lengths or ready low on the other links the state space outgrows five minutes: seven gearboxes with four
lengths and a window of 5 passed 44 million states in 7 minutes, and four gearboxes with ready low and two cells a
link passed 47 million in 200 s. Neither finished.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Bound checked
     - States
     - Time (s)
     - Result
   * - read_sched_13
     - 1.3
     - 24 cycles
     - 21,549,205
     - 165
     - no error
   * - read_sched_13_extra3
     - 1.3
     - 22 cycles
     - 2,899,859
     - 14
     - counterexample at 23 cycles, as expected
   * - read_sched_12
     - 1.2
     - 24 cycles
     - 5,228,072
     - 28
     - counterexample (DR-26), as expected

Figures are from the runs of ``formal/run_models.sh`` on this branch with five threads (read_sched_13 in one run, the
two others in a second). A copy of the model in which a word needs a second beat in the FIFO fails the no-pause check
at two gearboxes in 195 states. The check of a current read granted with fewer than 4 words in hand has not been
seen to fail. The 1.2 run and the run with a bound of 22
cycles are expected to fail, and ``formal/run_models.sh`` reports them as passing only when the checker reports the
latency error with a trace.

Under the 1.3 rule no pause inside a cell occurs and the measured header comes at most 4 cycles after the header
time with no wait, 23 cycles in all, within the reductions above. The bound of 22 cycles fails, so 23 is the exact
figure for these runs. It agrees with the 23 cycles of PENISTONE-FTX design review, section Fifth review.

Two runs outside ``make model``, which take longer than its five minutes, widen the window to 4 cycles: with the bound
of 24 cycles and with a bound of 23, each 38,129,722 states (410 s and 364 s with four threads), no error. The latency
run's start waves begin 4 cycles before the measured pick. On the first RTL patch they took 24 cycles, one more than
the model allows. A probe showed the measured cell's start reads granted one cycle after the written due cycle: the
scheduler counts words in hand without the word on the link, and the patch ranked a start read one count too low in
that count. With the rank corrected, the start waves take 23 cycles, as the model gives.

Under the 1.2 rule the measured header misses the bound. Every start read waits as a read due 4 cycles later, so the
measured cell's first read ties with the start reads of the cells picked in its own pick cycle and the two cycles after
it, and then waits behind the third reads of the earlier cells, which rank ahead of it once they hold fewer than 8
words. It is still waiting 10 cycles after its first request. The round-robin pointer moves past each of them before it reaches the measured
gearbox, which is the mechanism of DR-26. Runs outside ``make model`` give the size at which the case arises. With six
gearboxes (five other links), 8-beat cells and a window of 8 the worst 1.2 figure is 24 cycles (2,855,217 states), so
the bound holds there with no margin. With eight gearboxes and a window of 5 the 1.2 rule reaches at least 26 cycles.
The figure of 26 cycles with five links in PENISTONE-FTX design review, section Fifth review, is not reproduced by the
written rules, and needs seven other links here.

The underrun case of DR-23 (five or six headers taken in one cycle with their third reads waiting) needs ready low on
the other links, which these runs do not reach. Whether it exists under either rule is not decided by the model.

Rules fixed by the model
------------------------

The specification leaves these points open, and the model takes them as follows:

1. A pick in cycle p is seen by the scheduler in cycle p + 1, which is the cell's first request r, and the header with
   no wait is taken at r + 5. The first two reads "granted at once" are granted in r and r + 1.
2. The header is taken in the first cycle that is at least 5 cycles after the first grant and 3 after the second,
   which gives max(a + 5, a + b + 4) of Pipeline and latency.
3. Words in hand are counted at the start of the cycle. A cell's third read becomes a current read in the cycle after
   its header is taken, with 8 words in hand, due at t0 + 5.
4. At the four-beat limit the next read is requested in the cycle after the beat's last word, with 12 words in hand.
5. The round-robin pointer moves past every grant of its bank, those ranked by due cycle included.
6. The start counter of 1.3 starts in the first cycle in which the first read is requested as a start read. A first
   read requested earlier as read-ahead has no due cycle until its gearbox holds no beat.
7. A late current read (due before the current cycle) goes before a start read past its due cycle.
8. Under 1.2 a start read and a current read with 8 words in hand are equals, and the round robin decides.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Change
     - Trace
     - Rule
     - Test case
   * - release 1.2 start-read rank
     - Two 8-beat cells are picked in the cycle before the measured cell, one with it and four in the two cycles
       after. The measured cell's first read loses every tie in round robin and then waits behind third reads with
       7 words in hand. Its header misses the bound (13 cycles).
     - Data flow, start reads
     - model_start_rank_ties.txt; the latency run's start waves make the
       same pattern at the ports, with five and seven other links and eleven link orders
   * - bound of 22 cycles under 1.3
     - A case at 23 cycles, which shows that the figure for 1.3 is exact for these runs.
     - Pipeline and latency, Latency
     - model_start_due_23.txt

Left out
--------

The model leaves out the buffer's data and rows, the free list, the sprayer's queue, credit, masks and link enables
(a pick stands for all of them), and the reset. The make model runs leave out cells of other lengths than 8 beats,
ready low on the other links, more than one cell a link and picks more than 3 cycles before the measured one. No
bound is checked on the wait of first reads and read-ahead that are not start reads, so "no link starved" is covered
only for start reads and, through the no-pause check, for current reads. The underrun case of DR-23 is not reached
here, and Read bank model takes it up.

Read bank model
===============

``formal/read_bank.sv`` checks one bank of the read scheduler for underrun with link<N>_ready of any gearbox low at
any time, by the written rules of PENISTONE-FTX specification, sections Data flow and Pipeline and latency. It is a
SystemVerilog model for the property checker (sby with the PDR engine of ABC), and one clock of it is one cycle. For
each gearbox the model keeps only what the bank sees: the read that waits in the bank, with its due cycle, or, when
none waits, a floor below which the due cycle of the gearbox's next read in the bank cannot lie. Due cycles, floors
and waits count from the current cycle, so the state is finite. The inputs choose in each cycle what every gearbox
requests, which read wins among reads of equal rank, and which links hold link<N>_ready low. BANK selects the bank,
and RELEASE the start-read rank of release 1.2 or 1.3. PICKS = 2 adds the sprayer's limit of two picks a cycle to
bank 0 (Picks); with PICKS = 0 any number of gearboxes can start in a cycle, as in the runs before that rule.

The property is that no current read waits past its due cycle, which is the same as a current read granted with fewer
than 4 words in hand. With MARGIN = m the check fails at fewer than 4 + m words.

Up to five gearboxes the property is proved by the PDR engine of ABC. With six or eight gearboxes PDR did not end,
and six gearboxes are proved by k-induction instead (Proof by induction), under the 1.3 rank. At eight gearboxes
bank 0 under the 1.3 rank has a counterexample (Counterexample at eight gearboxes).

Abstraction
-----------

Each rule of the model stands for the rules of the specification in the table. Bank 0 and bank 1 differ only in
the figures, which the table gives as bank 0 / bank 1.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Model
     - Specification
   * - a current read due 8 cycles later, by any number of gearboxes in a cycle
     - Underrun, a current read requested at the four-beat limit
   * - a current read due 3 to 8 cycles later, by at most one gearbox in a cycle
     - Underrun, a current read requested in the cycle after its gearbox's read was granted in the other bank, which
       grants once a cycle
   * - a later read (the third / the fourth of its cell) waits as an other read and becomes a current read due 4 / 8
       cycles later at the header, at least 3 / 1 cycles after its request and at least 6 / 4 cycles after the grant
       of the cell's first read in the bank
     - Underrun, reads of a cell taken in cycle t0, and the header rule of Pipeline and latency (first read granted
       5 or more cycles before the header, second read 3 or more)
   * - a start read due 5 cycles later in bank 0, and in bank 1 due 0 to 6 cycles later by at most one gearbox in a
       cycle
     - Data flow, start reads due at r + 5 and r + 7, the second requested in the cycle after the first is granted
   * - read-ahead waits as an other read, and in bank 0 becomes a start read once its gearbox can hold no beat
     - Data flow, a first read is a start read in every cycle in which its gearbox holds no beat, and a second read
       only when its first read was granted as one
   * - with PICKS = 2 (bank 0): at most two requests a cycle that follow a pick, which are a start read from empty or
       from a floor and a read-ahead that may become a start read in the next cycle; any other read-ahead becomes a
       start read only after it has waited 7 cycles
     - Data flow, at most two picks a cycle into empty slots, the slot emptied by the header, read-ahead once the
       current cell's reads are issued, requests while fewer than four beats are held, and a beat granted in cycle n
       sent from n + 4 (Picks)
   * - a gearbox's next current read in the bank is due at least 8 cycles after the last one granted
     - Underrun, reads in one bank due at least 8 cycles apart within a cell
   * - a cell's first read in the bank is due at least 13 / 15 cycles after the previous cell's last current read in
       the bank, and its later read at least 10 / 12 cycles after the grant of its first read in the bank
     - Data flow and the header rule: the gearbox holds no beat before the previous cell's last word, and the header
       comes at least 5 / 3 cycles after the grant
   * - after a later read granted before its header, the next current read is due at least 13 / 17 cycles later
     - the header comes after that grant, and the next read waits for three / four beats of words
   * - a gearbox's next cell requests its first read at least 6 / 5 cycles after the previous first read's grant
     - the slot empties when the header is taken
   * - link<N>_ready low keeps a waiting current read's due cycle
     - Underrun, link<N>_ready low only moves the due cycle later
   * - the earliest due cycle first, a current read before a start read due in the same cycle (1.3), a start read
       ranked as a current read with 8 words in hand (1.2), other reads only when no current or start read waits,
       and any read among reads of equal rank
     - Data flow, the bank's order, with the round-robin pointer at any value in every cycle

Every figure in the table is a lower bound on a due cycle or a wait, or an upper bound on the requests in one cycle,
and each holds in the cycle model. Every sequence of requests and grants that the cycle rules allow in one bank is
therefore a sequence of the model, and a pass is a proof for the cycle rules. The second row assumes that the grant in
the other bank was on time. Both banks are checked, and the first late current read of any run would lie in one bank
while the other bank had granted every current read on time until then, so the two passes together cover it. The
model keeps the gearboxes in sorted order of their states, which renames them only.

The specification leaves these points open, and the model takes them as follows:

1. A later read is always requested before its header. With two beats of the cell held the request follows the second
   grant, and otherwise the previous cell still holds two beats and the request comes at the four-beat limit, at
   least 4 cycles before the header.
2. The second start read (bank 1) is requested in the cycle after the first is granted, so its due cycle on request
   lies 0 to 6 cycles ahead, and 0 when the first start read was granted late.
3. A read-ahead second read stays an other read when its gearbox runs dry, because its first read was not granted as
   a start read.

Picks
-----

With PICKS = 0 the model lets every gearbox that is empty, or whose floor has run out, make a start read in the same
cycle. With PICKS = 2 it follows where a start read of bank 0 comes from in the cycle rules (PENISTONE-FTX
specification, section Data flow):

- A cell is picked into an empty slot, at most two cells a cycle, and requests from the next cycle. The slot empties
  when the header of its cell is taken, so a gearbox holds at most one cell that has not started.
- The cell's first read is a start read if the gearbox holds no beat when the cell first requests. This follows a pick,
  so at most two such start reads are made in a cycle.
- Otherwise the gearbox still sends an earlier cell, and the first read waits as read-ahead from the first cycle in
  which both the earlier cell's reads are issued and the gearbox holds fewer than four beats. It becomes a start read
  in the first cycle in which the gearbox holds no beat.
- If that first cycle is the one after the pick, the read-ahead counts as one of the cycle's two requests after a
  pick. If it is the cycle after the grant of the earlier cell's last read, in cycle n, the gearbox holds that beat
  until n + 8, since a beat granted in cycle n is sent from n + 4, one word a cycle; the read-ahead then waits at
  least 7 cycles before it can become a start read. If it is a later cycle in which the gearbox comes to hold three
  beats, it holds beats for at least 12 more cycles.

The model therefore allows at most PICKS requests a cycle of the first kind (START_READ, READ_AHEAD_PICKED), and keeps
for each waiting read-ahead of the second kind (READ_AHEAD) the cycles it has waited, up to 7. Every figure is again a
bound that the cycle rules keep, so a pass with PICKS = 2 is a proof for the cycle rules. The lemma of Proof by
induction counts the start reads accordingly: in cycle t, a waiting read-ahead that has waited 7 - t cycles or more,
and a gearbox with a floor from cycle 7 on, each without a pick, and the others that need a pick at most two for each
of the cycles up to t.

Proof by induction
------------------

With LEMMAS = 1 the model asserts three lemmas besides the property. The proof by k-induction has two parts. The base
case checks every assertion in the first k cycles from reset, and the induction step shows that any k cycles in a row
in which every assertion holds are followed by a cycle in which every assertion holds. The base case runs with the
bmc3 engine of ABC and the induction step with sby's SMT engine and the Yices solver, each from the same depth k. The
induction step starts from any state, so every assertion then holds in every reachable state, the lemmas included. The
lemmas are therefore proved together with the property and are not assumed. They only remove unreachable states from
which the induction step would otherwise start, and they change no rule of the model. At six gearboxes (bank 0, 1.3
rank) the induction step without lemmas needed k = 8 and 13 minutes, and with them k = 3 and 60 s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Lemma
     - Statement
   * - states_in_range
     - Every gearbox is in one of the seven states, with a count that the state can reach: 0 when empty, FLOOR_LOW to
       15 / 16 for a floor after a current read or a waiting read-ahead, FLOOR_LOW to 19 / 24 for a floor after a
       first read, 0 to 14 / 15 for a later read's wait, 0 to 4 / 5 for a start read and at most 8 for a current
       read (bank 0 / bank 1).
   * - states_in_order
     - The gearbox states are in sorted order.
   * - held_reads_schedulable
     - For every pair of current reads, due a and b cycles ahead with a <= b, there is a cycle t before b in which at
       most t reads other than the pair are current reads due within min(b, a + t) cycles or start reads due before
       that (start reads under the 1.3 rank only). With ARRIVALS = 1 the count includes the reads that the inputs
       can still request in time (table below), and a pair may include a current read that can be requested at once.

The ranges follow from the assignments of the model. The third lemma holds in every state from which no late read
can follow. link<N>_ready low keeps a current read from counting down, so the read due at a can be held until the
read due at b has counted down to it, and both reach their due cycle in cycle b. In cycle t a current read due within
min(b, a + t) cycles, or a start read due before that, ranks ahead of both, or equal, where the round robin can pass
them over. If the lemma fails, such reads are there for every cycle up to b, no new read is needed, and the bank grants
one of them in each cycle. The pair then meets in cycle b and one of the two is late. A state in which the lemma fails
is therefore unreachable whenever the property holds, and a proof of both together is a proof of the property.

The induction steps that failed with k = 4, at eight gearboxes in both banks and in bank 1 at six, started from states
in which the lemma held only because the reads that overtake the pair were not yet requested. In bank 1 a gearbox
with no floor left requested a start read due 0 through the crossing, which ranks ahead of two current reads due 1,
and in bank 0 a gearbox requested a current read due 3 through the crossing behind three start reads due 1. With ARRIVALS = 1 (the
default) the lemma also counts these reads, each only from the cycle in which the inputs can request it, and each
gearbox once:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Read
     - Counted in cycle t, for a pair with a > 0
   * - a later read waiting c cycles for its header
     - a current read due c + 4 / c + 8, from cycle c on; it can also be one of the pair, due c + 4 / c + 8, since
       its header can wait as long as a current read can be held, and then counts only from cycle c on
   * - bank 0: a gearbox, empty or with a floor or a waiting read-ahead, whose floor falls to 0 in cycle c
     - a start read due c + 5, from cycle c on; with PICKS = 2 as Picks allows it
   * - bank 0: a gearbox with a floor f that is not counted for a start read
     - a current read through the crossing in a cycle u from 1 to t, due max(f, u + 3), one gearbox a cycle, counted
       when f is at most the pair's due cycle and u at most 3 cycles before it
   * - bank 1: a gearbox, empty or with a floor f
     - a start read in a cycle s of at least f + 1, due max(f + 7, s), counted when f + 7 is before the pair's due
       cycle, one gearbox a cycle, as many as the cycles up to t can take
   * - a gearbox whose floor allows a current read (variant 1): the one with the lowest floor, and in bank 1, of
       those due 3, the one with the highest floor
     - a current read due at its floor, and at least 3, requested in the first cycle through the crossing, which
       can also be one of the pair; in bank 1 its start read and the first cycle's crossing are then not counted

Each of these reads is requested by inputs that the rules allow in that cycle, and from then on it ranks ahead of the
pair or equal to it in cycle t. Other reads are granted only when no current or start read waits, and the pair waits
in every cycle up to b, so a later read is still there at its header. The argument above therefore holds with the
added reads, and a state in which the sharper lemma fails is one from which the inputs can still make a read late.
The crossing allows one gearbox a cycle, so the lemma is checked twice, with the first cycle's crossing left for
start reads (variant 0) and spent on the current read (variant 1). The crossing read was first taken from the lowest
floor in both banks, and the step of bank 1 at eight gearboxes with k = 4 then failed from a state in which a
gearbox with a higher floor made it and the lowest floor was left for a start read. A copy of the model that starts in the state of
bank 1 at six gearboxes from which the failing step went on (a gearbox empty, floors 6 and 8, current reads due 1, 1
and 7) passes every assertion in that state with ARRIVALS = 0 and fails held_reads_schedulable in it with
ARRIVALS = 1 (bounded check of depth 1).

Counterexample at eight gearboxes
---------------------------------

With the sharper lemma the induction step of bank 0 at eight gearboxes (1.3 rank) failed with k = 4 from a state that
the model reaches: four gearboxes empty, three with floor 0 and one with floor 9. Six gearboxes then request start
reads in one cycle and one a current read through the crossing. The same pattern from reset makes a current read
late. ``formal/read_bank_burst.sv`` fixes the requests, with the gearboxes unsorted (SORTED = 0) and every link ready,
and no_late_current fails at step 23 (test case model_bank_start_burst.txt, run read_bank0_13_g8_burst):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Requests in bank 0
   * - 0 to 7
     - gearboxes 0 to 3 each make a start read and a later read, all granted, which leaves floors of 1 to 4 in
       cycle 16
   * - 16
     - gearboxes 4 to 7 make start reads due in cycle 21, and gearbox 3 a current read due in cycle 22 through the
       crossing
   * - 17 to 19
     - gearboxes 2, 1 and 0 make current reads due in cycle 22 through the crossing, one a cycle
   * - 16 to 22
     - the bank grants the four start reads first, since they are due earlier, then three of the four current
       reads; the fourth is late in cycle 23

The pattern takes eight reads due within seven cycles, one a gearbox, so it needs eight gearboxes. It was found with
PICKS = 0, which lets any number of gearboxes make a start read in bank 0 in one cycle. Its four start reads of cycle
16 come from empty gearboxes, so the cycle rules need four picks in that cycle for them, where the sprayer makes two,
and the same requests cannot come from read-ahead either: gearboxes 4 to 7 hold no cell before cycle 16. With
PICKS = 2 (Picks) the model refuses two of those start reads, and the same inputs give no late read up to step 30
(bounded check of read_bank_burst with PICKS = 2). The counterexample is therefore not one of the design. It stays in
``formal/run_models.sh`` as read_bank0_13_g8_burst with PICKS = 0, a run that must fail, which shows that the model
and its property can fail at eight gearboxes. Whether another pattern makes a read late within the pick limit is what
the runs with PICKS = 2 in Results decide.

Runs with the pick limit
------------------------

With PICKS = 2 the induction steps failed at first from states of four kinds, each of which the lemma did not yet
count: current reads through the crossing in later cycles (bank 0), a start read of bank 1 due 1 made before its
floor had run out, later reads that form the pair a cycle or more after the state, and a pair held while start reads
counted down past it. The first three are now counted (Proof by induction). For the fourth, a pair that is held first
for as many cycles as the lemma can check, the lemma grew so large that reading the model at six gearboxes had not
ended after 40 minutes on the shared machine, so that version was stopped and is not in the model. The runs, each a
separate run of sby on the model of this commit or of the round before it (Runs, r32), with at most twelve side by
side:

.. list-table::
   :header-rows: 1

   * - Model
     - Bank
     - Gearboxes
     - Run
     - Result
     - Time (s)
   * - PICKS = 2 in read_bank_burst
     - 0
     - 8
     - bounded check of depth 30
     - no late current read (two of the four start reads of cycle 16 refused)
     - 6
   * - pick limit, lemma as before
     - 0
     - 8
     - induction step, k = 3, 4 and 5
     - fails at each, from five headers taken together with current reads through the crossing
     - 1,085, 2,174 and 6,080
   * - pick limit, lemma as before
     - 1
     - 8
     - induction step, k = 4
     - fails, from a start read due 1 made before the floor ran out
     - 2,041
   * - pick limit, lemma as before
     - 0 and 1
     - 7
     - induction step, k = 4
     - fails in both
     - 1,537 and 2,441
   * - later crossing reads counted
     - 0
     - 7
     - induction step, k = 4
     - fails, from four later reads a cycle before their headers
     - 2,519
   * - this commit's model
     - 0
     - 6
     - base case of depth 6 and induction step, k = 3
     - no late current read, proved
     - 698 + 658
   * - this commit's bank 1 (run on the round before, whose bank 1 is the same)
     - 1
     - 6
     - base case of depth 6 and induction step, k = 4
     - no late current read, proved
     - 494 + 1,578
   * - this commit's model
     - 0 and 1
     - 7 and 8
     - base case of depth 5
     - passes in all four
     - 565 to 753
   * - this commit's model
     - 0
     - 7
     - induction step, k = 3
     - fails, from two current reads held while two start reads count down past them
     - 1,211
   * - this commit's bank 1 (run on the round before, whose bank 1 is the same)
     - 1
     - 8
     - induction step, k = 4
     - fails, from the same kind of state
     - 8,081
   * - this commit's model
     - 0
     - 7
     - induction step, k = 4 and 5
     - fails at both, from four or five later reads whose headers come in one cycle, after the bank granted
       read-ahead while they waited, and current reads through the crossing from two gearboxes with low floors: six
       reads due within five cycles, the case of DR-23
     - 2,303 and 2,425
   * - this commit's model
     - 0
     - 8
     - induction step, k = 5 and 6
     - k = 5 fails, from four later reads whose headers come in one or two cycles beside current reads through the
       crossing, as at seven gearboxes; k = 6 not ended when recorded
     - 8,958; over 5,000
   * - this commit's bank 1 (run on the round before, whose bank 1 is the same)
     - 1
     - 8
     - induction step, k = 5
     - not ended when recorded
     - over 10,500
   * - this commit's model
     - 1
     - 7
     - induction step, k = 4 and 5
     - not ended when recorded
     - over 8,000 and 3,500

The failed steps at seven gearboxes start from states that the lemma allows but that were not shown reachable: five
gearboxes whose first reads were all granted within a few cycles, with their later reads waiting as other reads while
the bank grants read-ahead. Whether the cycle rules reach such a state, and whether the six reads due within five
cycles then arise, is open. It is the case of five or six headers taken in one cycle that Underrun leaves open (DR-23),
with current reads through the crossing in place of the sixth header. No run in this round found a late read that the
cycle rules allow. With the larger lemma the base case of read_bank0_13_induction_margin3 takes about 8 minutes to
read the model, so ``formal/run_models.sh`` now runs it among the long runs (MODEL_LONG=1); as a bounded check of
depth 14 it still fails at step 10, as it must. The long runs at six gearboxes use the depths proved here, and those
at seven and eight gearboxes stay listed as proofs to be reached.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bank
     - Rule
     - Gearboxes
     - Result
     - Time (s)
   * - read_bank0_13
     - 0
     - 1.3
     - 5
     - no late current read
     - 63
   * - read_bank1_13
     - 1
     - 1.3
     - 4
     - no late current read
     - 8
   * - read_bank0_12
     - 0
     - 1.2
     - 5
     - no late current read
     - 49
   * - read_bank1_12
     - 1
     - 1.2
     - 5
     - no late current read
     - 23
   * - read_bank0_13_margin3
     - 0
     - 1.3
     - 4
     - with MARGIN = 3, a read granted with 6 words in hand, as expected (model_bank_margin.txt)
     - 34
   * - separate run
     - 1
     - 1.3
     - 5
     - no late current read
     - 264
   * - separate run
     - 0
     - 1.3
     - 5
     - with MARGIN = 1, no read granted below 5 words
     - 599
   * - separate run
     - 0
     - 1.3
     - 4
     - with MARGIN = 2, no read granted below 6 words
     - 25
   * - separate run
     - 0
     - 1.3
     - 5
     - with MARGIN = 2, not ended
     - 600
   * - separate run
     - 0
     - 1.3
     - 6
     - not ended
     - 900
   * - separate run
     - 0
     - 1.3
     - 8
     - not ended
     - 900
   * - separate run
     - 0
     - 1.3
     - 6
     - PDR without the anytime schedule, not ended (frame 8)
     - 1,500
   * - separate run
     - 0
     - 1.3
     - 8
     - PDR as ``make model`` runs it, not ended (frame 4)
     - 1,831
   * - separate run
     - 1
     - 1.3
     - 8
     - PDR as ``make model`` runs it, not ended (frame 5)
     - 1,831

   * - read_bank0_13_induction_margin3
     - 0
     - 1.3
     - 4
     - with MARGIN = 3 and the lemmas, the base case finds a current read waiting with fewer than 7 words in hand
       (step 10), as expected; the script now runs it with ARRIVALS = 0, as with ARRIVALS = 1 the base case took
       254 s
     - 61
   * - read_bank0_13_g6
     - 0
     - 1.3
     - 6
     - no late current read, k = 3
     - 185
   * - read_bank1_13_g6
     - 1
     - 1.3
     - 6
     - base case of depth 6 passes, induction step fails up to k = 4, not ended at k = 5 (stopped)
     - 58 + 1,232
   * - read_bank0_13_g8
     - 0
     - 1.3
     - 8
     - base case of depth 6 passes, induction step fails up to k = 5, not ended at k = 6 (stopped)
     - 430 + 3,150
   * - read_bank1_13_g8
     - 1
     - 1.3
     - 8
     - base case of depth 6 passes, induction step fails up to k = 5, not ended at k = 6 (stopped)
     - 72 + 3,278
   * - read_bank0_13_g6
     - 0
     - 1.3
     - 6
     - with ARRIVALS = 1, no late current read, k = 3
     - 322
   * - separate run
     - 0
     - 1.3
     - 8
     - with ARRIVALS = 1, induction step of depth 4 fails from a state that the model reaches
     - 1,041
   * - separate run
     - 1
     - 1.3
     - 8
     - with ARRIVALS = 1 and the crossing read of bank 1 from the lowest floor, induction step of depth 4 fails
     - 1,266
   * - read_bank1_13_g6
     - 1
     - 1.3
     - 6
     - with ARRIVALS = 1, base case of depth 6 passes, no late current read, k = 4
     - 164 + 1,350
   * - separate run
     - 1
     - 1.3
     - 8
     - with the crossing read of bank 1 from the highest floor due 3, induction step fails up to k = 3, not ended at k = 4 (stopped)
     - 1,987
   * - read_bank0_13_g8_burst
     - 0
     - 1.3
     - 8
     - current read late at step 23, as expected (model_bank_start_burst.txt)
     - 42
   * - separate run
     - 0
     - 1.2
     - 8
     - the requests of read_bank0_13_g8_burst under the 1.2 rank, no late current read to step 29
     - 53

The first five rows are the runs of ``formal/run_models.sh`` on this branch before the lemmas were added, the next
six separate runs of the same model with sby and the PDR engine, and the five after them runs of
``formal/run_models.sh`` with the lemmas, three side by side on a machine shared with a layout run. An induction run's time is the base case
plus the induction step. The induction step of read_bank0_13_g8 was run from the script's own sby file alone, beside
its base case, to save time. The last seven rows are runs with the sharper lemma of Proof by induction and of
Counterexample at eight gearboxes, at most two side by side. A run with LEMMAS = 1 at eight gearboxes spends about
100 s reading the model before the solver starts. Times are wall-clock figures on a shared machine with up to five
runs side by side. Bank 1 under the 1.3 rank at five gearboxes passed in 264 s alone and timed out at 300 s in ``make model``, so
``make model`` runs it at four. Without the sorted order of the gearboxes the same proof at five gearboxes took
199 s for bank 0 and did not end in 600 s for bank 1. An explicit-state Murphi version of the same abstraction
passed at four gearboxes (1,557,632 states) and passed 21 million states at five, so it was not kept.

With five gearboxes or fewer no current read is granted with fewer than 4 words in hand, in either bank, under the
release 1.2 or 1.3 rank, with every pattern of link<N>_ready. At four gearboxes the least slack in bank 0 is exactly
2 cycles, because MARGIN = 2 passes and MARGIN = 3 fails. At five gearboxes every current read of bank 0 is granted
with 5 words in hand or more.

Six gearboxes or more, where the case of DR-23 (five or six headers taken in one cycle with their third reads waiting)
can arise, were not decided by PDR. Plain ``pdr`` took 31 s at five gearboxes (bank 0, 1.3 rank) against 77 s for the
anytime schedule that sby uses, and the options -c, -f, -i -p, -m, -r and -y gave 28 to 54 s, -n 85 s, and -b did not
end in 150 s. At six gearboxes plain ``pdr`` did not end in 1,500 s. BDD reachability in ABC did not end at four
gearboxes, which PDR proves in under a second: reach in 600 s, &reachm and &reachy in 60 s. k-induction without lemmas
proved four gearboxes with k = 4 in 6 s and five with k = 5 in 123 s, and at six needed k = 8, with 13 minutes for the
induction step and a base case of depth 16 that did not end in 900 s. The lemmas of Proof by induction bring bank 0 at
six gearboxes to k = 3.

With the lemmas as first written (ARRIVALS = 0), bank 0 under the 1.3 rank is proved at six gearboxes (k = 3). Bank 1
at six gearboxes failed up to k = 4, and the step with k = 5 had not ended after 18 minutes. At eight gearboxes the
base case of depth 6 passes in both banks, and the induction step fails for every k up to 5. The step with k = 6 had
not ended after 10 minutes in bank 0 and 37 minutes in bank 1 when the runs were stopped. A failed induction step is
not a counterexample, because it may start from an unreachable state.

With the sharper lemma (ARRIVALS = 1) bank 0 at six gearboxes is still proved with k = 3, and bank 1 at six is proved
with k = 4. The step of bank 0 at eight gearboxes failed with k = 4 from a state that the model reaches, and
Counterexample at eight gearboxes follows from it, so bank 0 under the 1.3 rank fails at eight gearboxes in the
model. The step of bank 1 at eight gearboxes fails up to k = 3 and had not ended at k = 4 after 21 minutes, so
bank 1 at eight gearboxes is not decided. The 1.2 rank at eight gearboxes was not run to the end. The underrun is
therefore proved absent for the 1.3 rule up to six gearboxes in both banks. At eight gearboxes the model with
PICKS = 0 has a late current read in bank 0, which needs four picks in a cycle and is not one of the design
(Counterexample at eight gearboxes). With PICKS = 2 seven and eight gearboxes are not decided (Runs with the pick limit).
``make model MODEL_LONG=1`` repeats the long runs, each with a limit of 7,200 s (MODEL_LONG_TIMEOUT).

Left out
--------

The model checks only the bank's order against due cycles. Words, beats and the FIFO are represented by the due
cycles, and picks, credit, cell lengths and the other bank by the request rules above, which allow more than the cycle
rules do. A counterexample of this model is therefore not yet a fault of the design, and needs a replay in the cycle
model. The proofs at eight gearboxes take longer than five minutes, so ``make model`` runs them only with
MODEL_LONG=1. Starvation is not checked by the model.

Starvation
----------

No request waits for ever. While a read of a gearbox waits in a bank, that bank grants another gearbox in every cycle.
A gearbox holds at most four beats and sends at most one word a cycle, so in L cycles it receives at most L / 4 + 5
reads, and since its reads alternate between the banks from bank 0, at most L / 8 + 3 of them in bank 1. The seven
other gearboxes therefore take at most 7L / 8 + 21 of L cycles of bank 1, so any read of bank 1, read-ahead included,
is granted within 168 cycles, with no condition on link<N>_ready.

In bank 0 the same count does not close, because cells of 3 beats need 2 reads of bank 0 in 13 cycles and seven
links could take more than all of it. A current read is granted by its due cycle (above). A start read waits only
behind current reads due in the same cycle and start reads past their due cycle, which are granted in round-robin
order, so it waits only while bank 0 is busy with such reads. Over time the other seven links can take at most 6 of
every 7 cycles of bank 0, because cells come from the buffer at one beat a cycle at most (4 one-beat cells and 1
three-beat cell in every 7 cycles is the largest mix), so the wait ends once the backlog held in the buffer and the
gearboxes when it started has drained. Read-ahead in bank 0 becomes a start read once its link has sent the beats its
gearbox holds, and a later read becomes a current read when its header is taken, so both are granted in bounded time
if every link<N>_ready is high at least once in every R cycles for some R. No figure for bank 0 was derived, and no
model checks these bounds.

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
     - backpressure, and the depth 16 and 32 runs of make -f tools/sim.mk queue_depth
