===========================
PENISTONE-FTX specification
===========================

.. |reserve| replace:: 4 free cells and 5 free queue entries

PENISTONE-FTX packs the traffic manager's packet stream into fabric cells and sprays the cells over eight fabric
links. The chip holds 16 of these blocks, and each serves 8 of the chip's 128 fabric links (53 Gb/s lanes). The block
takes one 32-byte beat a cycle at 1.0 GHz (256 Gb/s), builds cells of 64 to 256 payload bytes behind an 8-byte
header word, and sends them through eight 64-bit link gearboxes. A 544-bit descriptor bus of the packet processor
passes through the outline in two clk_pp stages and has no other connection to the block.

The block is one flat partition, ``penistone_ftx``, in ASAP7, with 12 SRAM macros and about 50,000 placed cells.
Ports, registers, the header word and the rules seen at the ports are given in PENISTONE-FTX interface, and are not
repeated here.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
     - Storage
   * - dequeue
     - ftx_dequeue
     - clk_core
     - input register, registered dq_ready
     - flops
   * - packer
     - ftx_packer
     - clk_core, packer region
     - context state, byte alignment, cell assembly, header fields, sequence numbers, timeout flush
     - CTX (256x64), REM0 and REM1 (256x128)
   * - cell buffer
     - ftx_cell_buffer
     - write side in the packer region, read side ungated
     - 32 cells of 256 bytes, free list
     - CB0 to CB7 (two-port 128x64)
   * - sprayer
     - ftx_spray
     - clk_core
     - close stage, spray queue, two-cell pick, reachability, credits
     - MASK (256x64), queue in flops
   * - egress
     - ftx_egress
     - clk_core and eight link regions
     - read scheduler, eight gearboxes
     - flops
   * - registers
     - ftx_reg_bridge, ftx_reg_file
     - clk_reg, clk_core
     - request/acknowledge bridge, register file, init sweep
     - flops
   * - descriptor stages
     - ftx_desc_stages
     - clk_pp
     - two pass-through stages of 544 data bits and a valid
     - flops

SRAMs, clock gates, clock multiplexers and synchronizers stand behind wrappers (ftx_sram_256x64, ftx_sram_256x128,
ftx_regfile_128x64, ftx_clock_gate, ftx_region_gate, ftx_clock_mux, ftx_sync_2ff, ftx_reset_sync).

Data flow
=========

A packet arrives as beats. Its first beat carries dq_sop and starts at byte lane 0, every beat but the last carries 32
bytes, and the last carries dq_eop and 1 to 32 bytes. A run of consecutive packets of one context is a burst.

The packer reads the context's state (sequence number, remainder byte count, remainder destination, flags) from CTX
and its remainder of up to 31 bytes from REM0 and REM1 when a burst starts. It appends the burst's bytes to the
remainder, writes every whole 32-byte beat into the open cell, and closes cells by the rules of Cell rules. After the
burst's last beat the state and the new remainder are written back. CTX and the REM pair are single-port. A burst of
two or more beats therefore fits in one read and one write. Write-backs wait in a queue, and a read that finds its
context in the pipeline or in that queue takes the newest copy from there.

The cell buffer holds 32 cells of 8 beats in two banks of four CB macros. The bank is beat bit 0, the row is
{cell[4:0], beat[2:1]}, and a 256-bit beat spans the four 64-bit macros of its bank. One beat is written each cycle,
and up to two are read, one from each bank. Free cells are kept in a 32-bit vector, and the packer takes the lowest
free cell.

A closed cell's descriptor (cell, beats, byte count, destination, context, sequence number, first packet offset) reads
its destination's 8-bit reachability mask from MASK (eight masks a word, row dest[10:3], lane dest[2:0]) and enters the
spray queue with it. Every close is accepted, because the back-pressure reserve keeps a queue entry for it.

Each cycle the sprayer looks at the four oldest queue entries and gives up to two of them to links, by the rules of
PENISTONE-FTX interface, section Spraying. Among the eligible links of an entry, links whose gearbox holds no cell
come first, in round-robin order. The credit decrement, the round-robin pointer and the removal of up to two entries
happen in the pick cycle. An entry whose mask, ANDed with the link enables, is empty is dropped and its cell freed.

Each gearbox has a next-cell slot on the ungated clock and, in its gated region, the current cell, a FIFO of four beats
and the output register. The current cell is the one whose header word has been sent. Once the current cell's reads are
issued the scheduler reads ahead into the slot's cell, so that the next header word can follow the last payload word
with no idle cycle. Headers and the padding of one-beat cells are made in the gearboxes.

The read scheduler grants up to two buffer reads a cycle, at most one in each bank and at most one for each gearbox.
The bank of a gearbox's next read is bit 0 of its next beat, so the reads of a cell alternate between the banks,
starting in bank 0. A gearbox holds the beats that have been granted and not yet sent in full (in flight, in the FIFO
and the beat being sent), and it requests its next read while it holds fewer than four. It then has W = 4 x held -
word + 1 words in hand, the word on its link in that cycle included, where held is the number of beats it holds and
word (0 to 3) is the next word of the beat at the FIFO head. A cell's first read is a start read in every cycle in
which its gearbox holds no beat. The second read of a cell of two or more beats is a start read when its first read was granted as one. The
test is made in each cycle, so a cell behind a one-beat cell ranks while the gearbox sends the padding words.

Start reads decide when an idle link's next header goes out, and current reads decide whether a cell pauses, so both
rank by a due cycle. A current read granted in cycle t with W words in hand is on time when W is at least 4, and its
due cycle is t + W - 4 (Underrun). A cell's start reads are due 5 and 7 cycles after the start cycle r, the first cycle
in which its first read was requested as a start read. These are the cycles by which they must be granted for the
header to go out within 5 cycles of the header time with no wait (Pipeline and latency). A start read past its due
cycle ranks as due in the current cycle. The scheduler counts words in hand without the word on the link (4 x held -
word, which is W - 1), so a start read with s cycles to its due cycle ranks as a current read with 3 + s in that
count. Each bank grants, in this order:

1. a current read or a start read, the one with the earliest due cycle first, and among reads due in the same cycle
   a current read before a start read,
2. among equals, and then among other first reads and read-ahead, the next requester in round robin, with one pointer
   for each bank, which moves past every grant of its bank, whichever rule decided it.

In release 1.2 a start read ranked as a current read with 8 words in hand, due 4 cycles later in every cycle in which
it waited. The due cycle of a start read is kept by a counter of 3 bits for each gearbox, which counts from the start
cycle until the second start read is granted and stops at 7.

Both banks are read in the same cycle. The buffer register and the east register each hold one beat for each bank,
tagged with its gearbox, so a beat granted in cycle n can be sent from cycle n + 4. Each gearbox loads at most one
beat a cycle, from the bank that its tag names. A cell returns to the free list when its last beat read is issued. Two
cells can end in one cycle, one in each bank, and the free list takes both, together with a dropped cell.

A granted read reaches the macros at the edge that ends its grant cycle. The release is registered at that edge and
the packer sees the cell free from the next one, so the first write of the cell by its next owner reaches the macros
three edges after the last read. A register added between the grant and the macro address takes one of these edges.

The number of cells that send at once is not limited, because a limit would let stopped links hold a new cell's second
read for as long as they stay stopped. When cells have one beat or an even number of beats, two reads a cycle serve
eight links sending at full rate, apart from the cells that follow a common start. When several links take their slot
cells in the same cycle, as when stopped links restart together, the slots refill at two picks a cycle and the reads
wait for their bank, so idle cycles can fall between cells (up to four with one- and two-beat cells on eight links).
Every cell starts in bank 0, so a cell of B beats makes ceil(B/2) of its reads there, and for odd B eight links at full
rate would need 8 x ceil(B/2) / (4B + 1) reads of bank 0 a cycle (1.23, 1.14 and 1.10 for 3, 5 and 7 beats). While
every link has such cells waiting, bank 0 sets the rate. It grants a read in every cycle in which one waits, so each of
eight links gets (4B + 1) / (8 x ceil(B/2)) of line rate at least (13/16, 7/8 and 29/32). Reads of current cells keep
their priority, so the loss falls on read-ahead, as idle cycles between cells, and never inside a cell.

The buffer holds too few cells for such a backlog to last. A stopped gearbox already holds four beats of its current
and slot cells, and the reserves stop the input with 21 to 28 cells in use, so the links start again with three or
four cells each. The backpressure run fills the buffer with 3-, 5- and 7-beat cells while every link is stopped with
credit and restarts all eight together. Over the drain, while the block holds two cells for each link, it measures
0.972, 0.905 and 0.965 words a cycle a link on average (seed 1), against the floors above. The sustained rate is not
affected (Throughput).

Pipeline and latency
====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Ends at edge
     - Work
   * - input register
     - 1
     - 1
     - dequeue register, CTX and REM read issued
   * - state read
     - 1
     - 2
     - read data resolved against the write-back queue (bypass)
   * - merge
     - 1
     - 3
     - rotate and merge with the remainder, cell accounting and allocation, close decision, then the buffer write
       and close registers
   * - close
     - 2
     - 5
     - MASK read from the close register, mask selected, spray queue entry written
   * - pick
     - 1
     - 6
     - two-cell pick with credit and pointer update, registered toward the gearboxes
   * - egress
     - 5
     - 11
     - slot loaded, first buffer read, buffer register, east register, header word into the output register
   * - output
     - 1
     - 12
     - header word taken with link<N>_ready high

Edges are counted from the handshake of the input beat that completes a cell's last beat. The close reaches the
sprayer 3 cycles after that handshake, the entry can be picked 2 cycles later, and the header word is taken 12 cycles
after the handshake at an idle, enabled link with credit and link<N>_ready high. In the egress stage the header waits
until the cell's first beat is in the FIFO and its second read has been granted (the first read alone for a one-beat
cell), so the payload follows the header without a gap. These counts assume that the first two reads are granted at
once.

Latency bound. From the handshake of a packet's first beat to the handshake of the header word of the cell that holds
the packet's first byte, the bound is 24 cycles with such a link and no input bubbles, and without contention for the
packet's own links. The cell meets such contention when it is not among the four oldest queue entries once it can be
picked, because older cells wait for credit or for busy links. Reads of cells on the other links, starting or
current, are not contention, and the bound holds under any activity of the other links (Latency). For packets of 33
bytes or more:

- The first byte lies in a whole beat written in the packet's first input cycle, because the packet's own bytes
  complete that beat.
- Full close. The first byte starts an 8-beat cell, and the eighth beat is completed 7 cycles later:
  7 + 12 = 19 cycles.
- Burst-end close. The end of a burst is decided in the merge cycle of its EOP beat from the beat one stage behind it,
  so it costs no extra cycle. The latest is an EOP beat taken 7 cycles after the cell's first beat: 7 + 12 = 19 cycles.
- Close by age. A beat taken 7 cycles after the cell's first beat still joins the cell, and the cell closes in that
  beat's merge cycle whether or not a beat is there: 7 + 12 = 19 cycles.

Read port. The two banks give two reads a cycle against one beat written. On an idle link a cell's two start reads
wait only for reads of their bank that are due no later than they are, current reads first at an equal due cycle. On
a busy link the new cell's reads are read-ahead, and its header follows the current cell's last word.

Underrun. A gearbox with W words in hand that sends a word every cycle needs its next beat W cycles later, and a
beat is in the FIFO 4 cycles after its grant. A read of the current cell is therefore on time when it is granted in a
cycle t with W of at least 4, and t + W - 4 is its due cycle. While a read waits, W falls by at most one a cycle, so
its due cycle never moves earlier, and link<N>_ready low only moves it later. Fewest words first grants, in each bank,
the current read that is due first, and the round robin among equals does not change the count below.

Reads that never belong to a current cell cannot be late. The header waits for the cell's first beat in the FIFO and
its second read, so one-beat and two-beat cells have no current reads, and the gearbox makes the padding words. First
reads and read-ahead other than start reads go after every current read and only delay the next header, which is not
a pause inside a cell. A start read goes before a current read only when it is due earlier, and the count below takes
it as a current read due at its own due cycle, or in its grant cycle when it is granted past its due cycle.
A current read is requested in one of three ways:

- at the four-beat limit, when a beat leaves the FIFO with four held, and it is due 8 cycles later,
- in the cycle after the gearbox's previous read was granted in the other bank, and it is due at least 4 cycles
  after that grant if that grant was on time, however close to its own due cycle it came,
- when the header is taken in cycle t0, for the cell's later reads. With two beats held the third read (bank 0) is
  due at t0 + 5 and the fourth (bank 1) at t0 + 9.

A gearbox's reads in one bank are due at least 8 cycles apart, 8 words within a cell and more across a header.

Let d be the earliest due cycle of a late read, in bank b, and let t1 be the last cycle before d in which bank b did
not grant a current read due by d. The bank granted one in each of the L = d - t1 cycles after t1, so L + 1 current
reads due by d were requested, or became current, after t1. Let e be the due cycle of a gearbox's first read among
them. The gearbox has at most (d - e) / 8 + 1 of them, rounded down, and if for every k no more than k gearboxes have
e at or before t1 + k, the eight gearboxes have at most L of them, which is a contradiction. At t1 a gearbox that held
four beats has e of at least t1 + 9. One whose read waited in bank b is due after d and has none. One whose read
waited in the other bank has e of at least g + 4, where g is that read's grant cycle, on time because it is due before
d. The cycles g differ between gearboxes, because a bank grants once a cycle. A gearbox with no current read at t1 has
reads only from a cell taken at t0 of at least t1. If that cell's second read was granted at g of at least t1, then e
is at least g + 6 and the gearbox joins the previous group. In bank 1 its e is at least t0 + 9. At most k - 3
gearboxes therefore have e at or before t1 + k, except for cells taken at a t0 from t1 to t1 + 2 whose third read
(bank 0) was requested before the take and still waits at t0. Such a read has e = t0 + 5, and a late read needs at
least four of them. Their second reads were granted in different cycles before t1, and from t1 - 2 on the previous
cell holds at most one beat, so at least three of these third reads request in t1 - 1 and two in t1 - 2. In each of
the cycles t1 - 2, t1 - 1 and t1, bank 0 therefore grants another gearbox, whose next current read in bank 0 is then
due at least 8 cycles after that grant. A gearbox granted in bank 0 is last in the round robin in the next cycle,
where its read in bank 0 can only be a first read, so no gearbox is granted in two of these cycles in a row. When the
three grants go to three gearboxes, the count leaves at most L reads. When they go to two and there are four such
cells, the two other gearboxes must have had reads in bank 1 granted at t1 and t1 + 1 on their due cycles. Bank 1
then grants in t1 - 1 a current read due by t1 + 1, which only the gearbox granted in t1 - 2 and t1 can have, and
its read of t1 - 2 would be late. The count does not yet exclude five or six such cells taken in the same cycle
t1 with d - t1 equal to 5 modulo 8. The claim is held by the gearbox's assertion no_underrun_in_cell and by the
testbench's assertion no_pause_in_cell on the link ports, which run in every bench run. The underrun search
(``make underrun_search``, Runs, r19: gearbox underrun) holds links at such headers and starts them together. In 400
seeds it took at most five such headers in one cycle and granted no current read with fewer than 4 words in the
scheduler's count. That count leaves out the word on the link, so the closest grant had 5 words in hand and came one
cycle before its due cycle.

In release 1.3 a start read ranks by its own due cycle, so it can go before a current read that is due later but still
has slack, and a start read past its due cycle ranks as due in the current cycle. The count then takes a start read
as a current read due at its due cycle, or at its grant when it is granted late. A start read never takes the last
cycle of a current read, because a current read goes first at an equal due cycle, but the count above has not been
redone for these ranks, nor for the bank-0 spacing after a start read, where the cell's third read can be due 5 cycles
after the first start read's grant + 4. The read bank model checks each bank with link<N>_ready of any gearbox low at
any time, by the rules of this section (PENISTONE-FTX formal models, section Read bank model). It proves that no
current read is granted with fewer than 4 words in hand with up to five gearboxes in both banks, under the 1.2 and the
1.3 rank, and with six in both banks under the 1.3 rank. At eight gearboxes, with any number of start reads allowed in a
cycle, it finds a current read of bank 0 granted late under the 1.3 rank: four start reads in one cycle, then four
current reads, each requested in the cycle after its gearbox's read in bank 1 was granted, all due in the same cycle.
Those four start reads come from gearboxes that hold no cell, so they need four picks in one cycle, and the sprayer
makes two: the case is not one of the design. With the pick limit of these rules in the model (at most two start
reads a cycle that follow a pick, and read-ahead that becomes a start read only after waiting 7 cycles unless it
followed a pick) the same requests give no late read, six gearboxes are proved again in both banks, and seven and eight
gearboxes are not decided: the induction steps fail from states in which four or five later reads get their headers
in one cycle beside current reads through the crossing, not shown reachable,
so the case of five or six headers taken in one cycle, which needs at least six gearboxes, is covered only up to six. The underrun search (make underrun_search, 400 seeds) took
at most five such headers in one cycle and granted no current read with fewer than 4 words in hand, and the bench
checks no_pause_in_cell on every link in every run.

The FIFO depth follows from eight links that stop together with full FIFOs while their next reads fall in one bank.
When they start again, eight reads of that bank are requested in the same cycle and one is granted each cycle, so the
last is granted 7 cycles after the request. A FIFO of four beats gives 8 cycles for it, where one of three beats would
give 4. The backpressure run makes this case, with every link stopped while the buffer fills and then started
together.

Latency. Let a cell's first read be granted a cycles after it is first requested, and its second read b cycles after
the cycle that follows the first grant. By the header rule above, the header word is taken max(a + 5, a + b + 4)
cycles after the first request instead of 5, which adds a + max(0, b - 1) cycles. The case that sets the worst figure
is a burst of 1,024 to 9,216 bytes at one beat a cycle followed back to back by a packet of 33 to 256 bytes of the
same or the next context, with six or eight enabled links that have credit and ready.

The cells of the burst close 8 cycles apart. A cell's first four reads are requested on consecutive cycles before its
header, so bank 0 serves its beats 0 and 2 two cycles apart. Its later reads follow the words sent, one in a bank every
8 cycles. The gearbox of an 8-beat cell holds four beats until the last word of beat 3 leaves, 16 cycles after the
header, so beat 7 is requested 17 cycles after the header, if the earlier reads were granted when requested. The last
read of the third earlier cell then comes 2 cycles before the packet's first request. Two earlier cells still read when
the packet's cell starts, each with at most one read in a bank before each start read, and their reads go first as
reads of current cells. In the next-context case the burst's partial last cell starts just ahead. When the packet's
cell closes 4 or more cycles after it, the partial cell's first four reads are over and it reads like a third earlier
cell. At most three reads of a bank then go before each of the two start reads, so a and b are at most 3, the egress
stage grows by at most 3 + 2 = 5 cycles, and the latency is at most 19 + 5 = 24 cycles.

A packet of 3 whole beats or less can close sooner, while the partial cell's first four reads still run. These can put
two more reads of a bank before a start read, so the count alone no longer gives the bound for this case. Such a packet
is taken 13 to 15 cycles after its first beat without contention, which leaves 9 cycles for the reads ahead of its
start reads. The latency run measures followers of 33 and 64 bytes after partial last cells of 3 to 7 beats, on six and
eight links, at 16 cycles at most, and the design review's cycle model gives 23 cycles at worst over the whole sweep
(PENISTONE-FTX design review, section Fourth review). The bound for this case rests on these figures and not on the
count. The latency run measures 20 cycles at most (a 256-byte packet after a burst of 1,024 or 4,096
bytes).

The count above takes only the cells of the packet's own burst. Cells of other contexts on the other links read the
same two banks. Before the start reads were ranked (release 1.1), their reads of current cells went first and their
first reads and read-ahead shared the round robin, and the latency run with random traffic on the other links took up
to 27 cycles (Runs, r18). Release 1.2 ranked the start reads as current reads with 8 words in hand. Cells of other
links that start in the few cycles before the packet's cell then put their start reads and their third reads, which
become current at 8 words in hand, in bank 0 ahead of it, and the round-robin pointer moves past each grant, so a
start read of a high-numbered gearbox can lose every tie. The read scheduler model finds this case on the 1.2 rank
(PENISTONE-FTX formal models, section Read scheduler model), and the latency run measures 26 cycles with five other
links starting in the 4 cycles before the measured cell's first request and 34 with seven.

With a due cycle of its own, a start read waits only for reads of its bank due no later than it is. Cells that start
before it are due before it, one a cycle at most in each bank, and cells that start after it are due after it, so its
first read is granted by r + 5 and its second by r + 7 unless more reads of the bank are due by then than cycles
remain. The header then goes out at most 5 cycles after the header time with no wait, and the latency is at most
19 + 5 = 24 cycles. The read scheduler model proves 23 cycles at eight gearboxes for cells of 8 beats with the other
links always ready and the first pick up to 4 cycles before the measured one, and the design review's cycle model
gives 23 cycles at most over start waves of 1- to 8-beat cells, one-beat cells and odd-beat backlogs (PENISTONE-FTX
design review, section Sixth review). The latency run measures 21 cycles with five other links starting in the 4
cycles before the measured cell's first request and 23 with seven. It also times packets of 33 bytes or more inside
random traffic of 1 to 9,216 bytes in other contexts, whose destinations reach only the other links, with the measured
packet's links idle, enabled, with credit and always ready, a beat taken in every cycle of the packet's window and the
flush timer stopped. Over seeds 1 to 200 (make latency_seeds) the largest latency was 20 cycles.

A packet of 32 bytes or less waits in the remainder until a later beat of its burst completes the beat, which adds the
cycles up to that beat (one when the next packet follows at once). Alone at the end of its burst it waits for the next
burst of its context or for the flush, and its latency is given under Flush. A flush in merge holds a close by age
back by one cycle, and it always comes with an input bubble.

Cell rules
==========

The close, padding, sequence and destination rules are those of PENISTONE-FTX interface, section Cell rules. An open
cell closes at the first of:

- 8 beats written (full close, at once),
- the end of its burst, which is an EOP beat followed by a beat of another context or by a cycle without a handshake,
- its age. A beat that would be written 8 or more cycles after the cell's first beat starts a new cell. The cell closes
  in the merge cycle 7 cycles after its first beat's, together with the beat in that cycle if there is one.

A closed cell of one beat is padded to 64 bytes, and the remainder (0 to 31 bytes) stays with the context. Close by
age exists for the latency bound, since a slow burst of one context would otherwise hold its cell open. A flush in
merge holds a close by age back by one cycle, to keep one close a cycle. The input slot behind a flush is always empty,
so no beat joins the cell in that cycle.

A cell's destination is that of its first byte's packet. A context keeps one destination while it holds pending
bytes, which are the bytes not yet written into a cell: the remainder between bursts and the carried bytes inside a
burst. Their destination is that of the first of them, stored with the remainder in CTX and carried with it through
the burst. Every packet is checked against it at its first beat, at the start of a burst and inside one alike. When
bytes are pending and the two differ, DEST_ERRORS counts one, and the packet's bytes join the pending bytes in the cell
that takes them, under their destination. A packet that starts with no bytes pending sets the destination.

Flush
=====

The flush uses a 256-bit pending vector, a 256-bit aged vector, a 256-bit chosen vector and a timer that ticks every
FLUSH_HALF cycles. Writing 0 stops the timer at once. A non-zero value written while it runs takes effect at the end of
the running period, and one written while it is stopped ticks at once. A context is pending while it holds a remainder.
At each tick every context that is both pending and aged is chosen, and aged is then loaded from pending. Chosen
contexts are flushed one at a time, lowest context first.

A flush runs as a one-beat burst of its context in a two-cycle input bubble (dq_ready low). The flush beat is timed as
a beat taken at the first edge at which the bubble holds dq_ready low. The slot behind it, at the bubble's second edge,
stays empty. It reads CTX and REM, sends the remainder as a padded one-beat cell (72 link bytes), writes back the next
sequence number with no remainder and counts in FLUSHES. A flush starts only when the room rules of Back-pressure admit
a beat. Its state is held apart from the running burst's, so a flush can take an input slot between two beats of a
packet of another context.

The controller registers its pick of the lowest chosen context, together with a flag that at least one more context
is chosen. After a state read clears the picked context's chosen bit, the registered pick still shows that context for
one cycle. In that cycle a bubble starts only when the flag is set, and the bubble then serves the next chosen context.
A single flush therefore holds dq_ready low for exactly two cycles, and a series of n flushes takes 3n input cycles,
2n of them with dq_ready low.

Race rules. The RTL follows these rules:

- A state read, of a burst start or of a flush, clears its context's pending, aged and chosen bits. At an edge with
  both a tick and a read, the read wins.
- A write-back sets pending when a remainder is left, and clears aged, at the edge at which the burst's last beat
  leaves merge. That edge is the earliest at which a later burst of the context can read, since a beat of the same
  context one stage behind continues the burst. A read at that edge wins, so a remainder that a later burst has
  already taken is never marked pending.
- A flush is injected only while its context is still chosen and was not read at the previous edge. Otherwise it is
  cancelled, and its bubble stays empty. Only a burst that reads the context's state in the cycle in which the bubble
  starts or in the next one can cancel a flush.
- Write-backs wait in a queue of four entries in front of the single CTX and REM port, with at most one entry for each
  context. A write-back of a context that is already queued replaces that entry. The queue writes its lowest entry in
  cycles without a read. A state read takes the newest copy from the write-back about to enter the queue, then from
  the queue, then from the memory.

A flush therefore never meets a burst of its own context in the pipeline: whichever reads the state first owns it
(PENISTONE-FTX interface, section Requests that meet).

Timing. While FLUSH_HALF keeps one non-zero value, a remainder written back just after a tick becomes aged at the next
tick and is chosen at the one after, so it is chosen between FLUSH_HALF and 2 x FLUSH_HALF cycles after its write-back.
Its flush cell follows the flushes chosen ahead of it at three input cycles each, and then takes the latency of a
one-beat cell. A context that returns within FLUSH_HALF cycles of its last write-back is then never flushed.

Back-pressure
=============

dq_ready is low during core reset, during the init sweep, while block enable is clear, during flush bubbles, and
whenever a room rule below fails. dq_ready is a register loaded from accept_allowed and gated with the synchronized
core reset, so it follows the rules one cycle late. A beat is admitted while:

- free_cells is at least 5, a reserve of 4 cells,
- queue_free is at least 6, a reserve of 5 entries,
- the write-back queue's entries, the write-back about to enter it included, plus the state reads that still owe a
  write-back number at most 3 of the 4 entries. The reads counted are a burst start or flush in the input register, a
  burst start or flush in the state read stage, a flush in merge and a running burst.

free_cells counts a cell from the cycle after the merge cycle that allocated it, and queue_free counts a close from the
cycle after the close register holds it. The reserves cover every claim that can still be made after a count has
lowered accept_allowed:

- Cells. A cell is allocated in merge, by a beat that opens one or by a flush. Cells can still be taken by the three
  pipeline slots (input register, state read and merge) and by the beat behind the registered dq_ready, which makes 4.
- Queue entries. Every close takes an entry. Closes can still come from the close register, the open cell or a beat in
  merge that opens one, a flush in merge, the two earlier slots and the beat behind dq_ready. A flush in merge leaves
  the slot behind it empty, so at most 5 of these close a cell.

The reserve is |reserve|. A beat admitted by the new value of dq_ready needs one more of each, which is why a beat
needs 5 free cells and 6 free queue entries. A flush starts only under the same rules. The close stage never stalls,
and every close finds a queue entry.

Both reserves can be used up to the last cell and the last entry at once. Every stopped link holds a cell being sent
and a slot cell, and 10 cells wait in the queue, so 26 cells are in use with 6 free cells and 6 free queue entries.
A burst of nine whole beats followed at once by four one-beat bursts of alternating contexts is still admitted: the
burst's two cells and the four one-beat cells take the last 6 cells and the last 6 entries, so all 32 cells are in
use. At another queue depth, QUEUE_DEPTH - 6 of the 26 cells wait in the queue and the other 32 - QUEUE_DEPTH are
held two to a stopped link, so at a depth of 32 all 26 wait in the queue for credit. The backpressure run makes this
case at the depth it is built with.

Queue depth
===========

QUEUE_DEPTH is the block's sizing parameter, and 16 to 32 are accepted after trial synthesis. The RTL sets 16, the
lowest accepted depth, because the trial netlist at the planned 24 came to about 1.3 times the planned cell count
(Runs, r01 and r02: trial netlist and queue depth). An entry holds the 61-bit cell descriptor and the 8-bit mask, so
16 entries are 1,104 flops. Each step of eight entries moves about 550 scan flops and their selection logic.

A cell is free, open, in the close stage, in the queue, in a gearbox slot or being sent, and it returns to the free list
once its last read is issued. While every link holds a cell and a slot cell (16 cells) and the packer one, the cell
reserve stops input when about 10 cells wait in the close stage and the queue, which is where the reserve of a
16-entry queue stops it too. At 16 entries the queue therefore does not limit traffic while every link is busy. With fewer busy links or links out of
credit the queue stops input first, and no close is lost.

Throughput
==========

The block sustains one beat a cycle for packets of 33 bytes or more, of any lengths and in any context order, while
six reachable links have credit and each takes a word in 53 of every 64 cycles, and every context that holds a
remainder returns within FLUSH_HALF cycles.

Six such links carry 6 x 8 x 53/64 = 39.75 bytes a cycle. A burst writes at most one whole beat per input cycle. A burst
of n whole beats leaves as ceil(n/8) cells with an 8-byte header each, and a last cell of one beat is padded by 32 bytes.

.. list-table::
   :header-rows: 1

   * - Whole beats in the burst
     - Cells
     - Link bytes
     - Link bytes a cycle
   * - 2
     - 1
     - 72
     - 36.0
   * - 8
     - 1
     - 264
     - 33.0
   * - 9
     - 2
     - 336
     - 37.3
   * - 10
     - 2
     - 336
     - 33.6
   * - 17
     - 3
     - 600
     - 35.3

The worst is the 9-beat burst, 37.3 bytes a cycle against 39.75, a margin of 6%. A 33-byte packet alone in its burst
gives one whole beat in two input cycles, 72 link bytes, or 36 a cycle. A close by age happens only when fewer than 8
beats arrive in 8 cycles, so it adds at most one header and 32 bytes of padding every 8 cycles and never raises the
load above the table's. A flush costs 72 link bytes and two input cycles (Flush). The buffer reads up to two beats a
cycle, one from each bank, against one written, and headers and padding are made in the gearboxes. A cell of B beats
makes ceil(B/2) reads in bank 0 and floor(B/2) in bank 1, never more than the B beats written for it, so neither bank
limits the sustained rate. Bank 0 limits only the drain of a backlog of cells of an odd number of beats to eight links.
After several links take their slot cells in the same cycle, idle cycles can also fall between their first cells (Data
flow).

Short packets. A packet of 32 bytes or less that is followed by a packet of another context is a burst of one beat.
Every burst needs one state read when it starts and one write-back when it ends, and CTX and the REM pair are
single-port memories that take at most one access a cycle. When every write-back reaches the memory, the state port
therefore admits at most 0.5 beats a cycle. A write-back that replaces the queued write-back of its own context (Flush,
race rules) saves a write, and two contexts in turn reach 5 beats in 9 cycles (0.556), served as 5 reads and 4 writes.
A context drawn anew for every packet gains almost nothing from this. Each one-beat burst of 32 bytes also becomes a
padded one-beat cell of 72 link bytes. Six links that take a word in 53 of 64 cycles carry 6 x 8 x 53/64 = 39.75 link
bytes a cycle, which bounds such packets at 39.75 / 72 = 0.552 beats a cycle, and eight links that are always ready
carry 64 link bytes a cycle, or 0.889 beats. A 16-byte packet completes a beat only at every second burst of its
context, so the link bounds for it are twice as high.

.. list-table::
   :header-rows: 1

   * - Packets
     - Links
     - State port bound
     - Link bound
     - Measured
     - Bound that binds
   * - 32 bytes, two contexts in turn
     - six, ready in 53 of 64 cycles
     - 0.556
     - 0.552
     - 0.5525
     - links
   * - 16 bytes, two contexts in turn
     - six, ready in 53 of 64 cycles
     - 0.556
     - 1.104
     - 0.5563
     - state port
   * - 32 bytes, a new context each, from 256
     - six, ready in 53 of 64 cycles
     - 0.5
     - 0.552
     - 0.4975
     - state port
   * - 32 bytes, two contexts in turn
     - eight, always ready
     - 0.556
     - 0.889
     - 0.5563
     - state port
   * - 16 bytes, two contexts in turn
     - eight, always ready
     - 0.556
     - 1.778
     - 0.5550
     - state port
   * - 32 bytes, a new context each, from 256
     - eight, always ready
     - 0.5
     - 0.889
     - 0.5012
     - state port
   * - 1 to 32 bytes, contexts from a pool of 16, no two in a row alike
     - six, ready in 53 of 64 cycles
     - about 0.5
     - above 1
     - 0.5124
     - state port
   * - 1 to 32 bytes, contexts from a pool of 16, no two in a row alike
     - eight, always ready
     - about 0.5
     - above 1
     - 0.5144
     - state port

The figures are those of the small_packets run with seed 1 in Verilator. Each mix is offered in every cycle and
measured over 800 cycles after 200 cycles of warm-up, as the lower of the beats taken and the cells sent, because the
buffer can still be filling in so short a window. Over seeds 1 to 24 every figure stayed within 0.007 of the value
given. The run fails below 0.54 beats a cycle for two contexts and below 0.49 for a new context each, so that a loss
of rate is caught.

The random mix counts its output in bytes, because its cells carry several packets.

The requirement asks for one beat a cycle for any packet mix while six reachable links have credit. Packets of 32
bytes or less in changing contexts miss it by about half, and the miss is listed as open. The sustained rate is
guaranteed for packets of 33 bytes or more, which includes every Ethernet frame.

Three designs were tried against the two bounds, each kept as a patch with its run record (Runs, r20 and r21).

- The released design takes a context's state from the pipeline or the write-back queue when it is there, which
  lifts two contexts in turn from 0.5 to 0.556 and leaves both bounds in place.
- Per-context registers for the remainder count, the pending destination and the first packet offset (5,376
  flops), with CTX holding only the sequence number and REM0 and REM1 addressed apart. A burst reads CTX only when
  it completes a beat and reads a REM half only for the old bytes that it needs. It reaches 1.0 for 16-byte packets
  in two contexts, but 32-byte packets still leave as padded one-beat cells (0.550 on six links, 0.8875 on eight),
  a new context for each 32-byte packet still needs a CTX read and write (0.501), and the random mix reads REM0 for
  most bursts (0.576 and 0.568). Synthesis gave 59,295 cells and 23,187 registers against 50,065 and 17,862, and the
  clk_core chains would need 1,049 flops against the limit of 1,000.
- The write-back queue as a cache of six contexts in registers, each with its whole state, whose newest two stay, and
  a one-beat cell at a burst's end held open in the buffer until the context's next burst adds a beat, so that
  pairs of one-beat bursts leave as two-beat cells. Two contexts in turn reach 0.995 to 1.0 on six and on eight links.
  A new context for each packet misses the cache every time and stays at 0.499 and 0.503, and the random mix misses
  often enough to stay at 0.617 and 0.625 (a larger cache, simulated only, reached 1.0 there at 16 entries). It
  changes the cell rules (a one-beat cell can wait for the next burst) and cost 2,845 cells and 926 registers at
  synthesis, with +23.4 ps of placed slack at SS against +34.8.

No design reached one beat a cycle for a new context with every 32-byte packet. Such a packet needs a sequence
number read and write-back on the single-port CTX for every cell it forms. Two-beat cells would halve that only by
holding each packet's beat until its context returns, about 256 packets later when 256 contexts are drawn at random,
and holding it in REM costs a write and a later read for every packet. Both memories would then be busy in every
cycle, with no room for the random order of arrivals.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Drives
   * - clk_core
     - chip PLL
     - 1.000 ns
     - 30 ps
     - dequeue, packer, cell buffer, sprayer, gearboxes, register file
   * - clk_pp
     - packet processor PLL, asynchronous
     - 0.90909 ns
     - 27.27 ps
     - the two descriptor stages only
   * - clk_reg
     - asynchronous
     - 10 ns
     - 300 ps
     - register bridge
   * - scan_clk
     - tester
     - 10 ns
     - 300 ps
     - every scan flop in shift mode

Hold uncertainty is 10 ps for every clock. Each functional clock passes a test multiplexer near its pin, selected by
scan_mode, so scan_clk drives every domain in shift mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Timed clocks
   * - func
     - 0
     - 0
     - clk_core, clk_pp, clk_reg
   * - shift
     - 1
     - 1
     - scan_clk

Each mode has its own constraints and case analysis. The only crossings are between clk_reg and clk_core in the register
bridge. reg_req's copy (bus_req) and bus_ack each cross through a two-flop synchronizer, and the address, write data and
read data are held stable while they cross. clk_pp has no crossing. Reset ports are asynchronous and enter their
synchronizers under a maximum delay.

Resets
======

Each domain has an active-low reset port (rst_core_n, rst_pp_n, rst_reg_n) and a two-flop synchronizer in that domain.
Flops use synchronous reset, because the ASAP7 scan flops have none, so both the assertion and the release pass the
synchronizer. The port must be held low for at least four cycles of its clock, and the clock must run. The synchronized
reset asserts at the second rising edge after the port falls, and flops are cleared at the next edge. A region whose
gate was closed takes its reset one edge later, because its enable flop is set at that edge and the gated clock runs
from the next. It releases at the second rising edge after the port rises, which is where the reset ends. When the
port's edge meets the first stage's setup window, either event comes one edge later. Datapath registers that a valid
bit qualifies have no reset. A counter or pointer that a decision reads also while its valid bit is clear has one, such
as the word cursor of a gearbox, which the read order reads through the words in hand of an idle gearbox.

No port accepts a transfer while the logic behind it is in reset or initializing. dq_ready is the registered ready
gated with the synchronized reset, so it falls when the reset asserts at the second clk_core edge after rst_core_n
falls and is low at every edge from the third. Link valids are low from the fifth. They stay low, credit pulses are
ignored, and a register request is not acknowledged until the bridge is out of reset and the core has finished its
init sweep. A beat taken at the second edge or earlier is lost with the cells in flight.

Init sweep. After the core reset ends, init_busy is high for 256 cycles while init_addr counts 0 to 255. The packer
writes CTX[init_addr] = 0 and the sprayer writes MASK[init_addr] = 0. STATUS bit 0 (init done) is set after the sweep.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_core_n
     - Every clk_core control register takes its reset value: the packer pipeline, the free list (all cells free), the spray
       queue (empty), the gearboxes, the credits, the link enables, block enable and every counter. Cells in flight
       are lost, and a link valid falls even in the middle of a cell. The nine region enable flops reset to one and
       stay on through the reset and the sweep, so every gated flop sees the reset and the sweep reaches CTX. After
       the sweep sequence numbers restart at 0, no context holds a remainder and every mask is 0. The bridge is not
       reset, and a request waiting in it is acknowledged after the sweep. A request that was acknowledged before the reset
       is not performed again, and reg_ack falls with reg_req. The descriptor stages are not affected.
   * - rst_pp_n
     - The two descriptor valid bits clear, and a descriptor in the stages at that edge is lost. pp_out_data keeps its
       last value. The packet processor must hold pp_in_valid low until the fourth clk_pp edge after rst_pp_n rises,
       because the synchronizer can release one edge late. The core and the bridge are not affected.
   * - rst_reg_n
     - The bridge clears and reg_ack falls. An access in progress is abandoned: a write that has reached the core
       completes there, and a read result is discarded. The core sees the request withdrawn and returns to idle.
       Traffic is not affected.

Register port
=============

The register file runs on clk_core behind the bridge on clk_reg. The bridge registers reg_addr, reg_write and
reg_wdata when it takes a request, raises bus_req and holds them until the core's bus_ack has crossed back and reg_req
has fallen. A core reset clears bus_ack under an acknowledged request, and the bridge then drops bus_req as soon as
the acknowledge is seen low, which is inside the init sweep, so the core does not perform the access again. reg_ack
stays high until reg_req falls. The core takes the request after its synchronizer, outside the init sweep, and holds bus_ack and the read
data until the request falls. A MASK_DATA access reads the MASK row in a cycle without a close, and a write then stores
the row with the destination's lane replaced, again in a cycle without a close. The access times seen at the port are
given in PENISTONE-FTX interface, section Register port.

Each link has an 8-bit credit counter in the sprayer. A pick decrements it, each cycle with link<N>_credit high
increments it one cycle later, and both in one cycle cancel. A return at 255 leaves the count at 255 and is counted in
CREDIT_ERRORS, which adds the returns of one cycle together. A CREDIT<N> write loads the counter and wins over a pick
and a return in the same cycle, so software loads CREDIT<N> only while link N is disabled and has no cell or credit
return in flight (PENISTONE-FTX interface, section Requests that meet). Credit returns are ignored during the core
reset and the init sweep.

Clock gating
============

clk_core feeds a trunk with nine regional gates: one for the packer region and one for each gearbox. The packer region
holds the packer's pipeline, CTX, REM0, REM1 and the CB write ports. Gearbox n's region holds its current cell, FIFO
and output register. The dequeue stage, the sprayer and its queue, MASK, the CB read ports, the read scheduler, the
gearbox slots, the credit counters and the register file are ungated.

Each gate (ftx_region_gate) has an enable flop that loads init_busy | work at every edge and resets to one. The region
runs on the edge after work was seen. A unit that owns a region keeps work high whenever its gated flops must see the
next edge. The packer's work covers the dequeue handshake, a valid in its pipeline and a pending flush. A gearbox's work
covers a pick for its link, its slot, its current cell, its FIFO, its output valid and its reads in flight. Every signal
that leaves a region toward ungated logic is idle whenever work is low, because gated flops hold their values while the
clock is stopped. A region stops whenever its work is low, which is the case when its link is disabled or has no
cell, or when the input is idle. The enable paths are timed with no exception.

Clearing a link's enable stops new picks for it at once. The gearbox sends its current and slot cells and closes its
gate only when it holds no data and no read is in flight. Synthesis adds leaf gates for every register bank with an
enable, so that at idle the ungated flops are control state only.

Floorplan
=========

Outline. The outline is a rectangle of 1.6:1, long side east-west, sized from 52% starting utilization. The trial
outline is derived from an estimate of 7,500 um2 of standard cells and the SRAM area:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x64 (CTX, MASK)
     - 16.72 x 42.0
     - 2
     - 1,404.5
   * - fakeram_256x128 (REM0, REM1)
     - 16.72 x 84.0
     - 2
     - 2,809.0
   * - fakeregfile_128x64 (CB0 to CB7)
     - 8.36 x 33.6
     - 8
     - 2,247.2
   * - total
     -
     - 12
     - 6,460.6

The core area is (7,500 + 6,460.6) / 0.52 = 26,847 um2, which at 1.6:1 is 207.3 x 129.5 um. On the ASAP7 grid (rows of
0.27 um, sites of 0.054 um) this becomes 207.36 x 129.6 um (3,840 sites, 480 rows), 26,874 um2, at 51.9%. Die and core
coincide. Macros take 24.0% of the core.

At RTL freeze the outline was set from the measured 7,363 um2 of standard cells and 6,460.6 um2 of SRAM at 52%, and it
is fixed from then on: a core of 206.874 x 128.52 um (3,831 sites, 476 rows) inside a margin of 1.08 um, and a die of
209.034 x 130.68 um (27,316.6 um2). The flow takes these figures from its settings and reports the utilization that
each netlist gives within them.

Margins. The scan flop (SDFHx1, 0.365 um2) is 25% larger than the plain flop (DFFHQNx1, 0.292 um2), which adds about
900 um2 for 12,000 flops. The clock trees, hold buffers and timing repair are allowed a further 15%. The cells then come
to about 9,600 um2 and the utilization to 60%, which leaves 40% of the core for the 256-bit buses and the descriptor
crossing. Pins use at most 21% of the edge tracks (Pins). The second read port added after freeze brought synthesis to
15,028 um2 of cells, 57.0% of the frozen core at the floorplan. The final layout of release 1.0 (run r12) held
11,359 um2 of placed standard cells, 67.7% of the core with taps and SRAMs, and that of release 1.1 (run r15) holds
10,819 um2, 65.6%.

Placement. Data flows west to east. The dequeue register sits along the west pins. Every macro has its pins on its
west edge and stands at R0 or mirrored about the x axis (MX), so each column of macros has a channel of logic on its
west side. The packer's two REM macros stand in the west third, REM0 against the north strip and REM1 against the south
one, each behind a channel of the aligner. The cell buffer stands in the middle third as four columns, one a 64-bit
lane, each a back-to-back pair with bank 0 (CB0 to CB3) over bank 1 (CB4 to CB7), behind a channel that holds the
lane's write register and the read registers of both banks. CTX tops the column of lane 0 and MASK that of lane 1, and
the pairs of lanes 2 and 3 are centred north-south. Both banks of every lane are read each cycle, and each lane's 128
read bits cross the columns east of it to the gearboxes. Over a macro only M6 runs east-west, so the last columns
leave M2 and M4 open above and below them: with MASK on top of the last column, some 1,600 crossing nets left routing
markers that no further pass cleared. The eight gearboxes form a column along the east edge in link order, link 0 at
the north, each beside its pins. The read data is registered again at the middle of that column before it fans out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - REM0
     - 10.824, 43.44
     - R0
   * - REM1
     - 37.272, 3.24
     - MX
   * - CTX (over lane 0)
     - 63.72, 82.224
     - R0
   * - CB0, CB4 (lane 0)
     - 63.72, 40.224 and 63.72, 6.504
     - R0, MX
   * - MASK (over lane 1)
     - 90.168, 82.224
     - R0
   * - CB1, CB5 (lane 1)
     - 90.168, 40.224 and 90.168, 6.504
     - R0, MX
   * - CB2, CB6 (lane 2)
     - 116.616, 65.472 and 116.616, 31.752
     - R0, MX
   * - CB3, CB7 (lane 3)
     - 134.712, 65.472 and 134.712, 31.752
     - R0, MX

Macros are placed at R0 or mirrored only. Their signal pins are on the master's west edge and their supply pins are
M4 stripes across it, and a quarter turn would set both across the M4 routing direction. The space in front of each
macro's pin edge leaves room for hold buffers, since the SRAM inputs need 50 ps of hold.

Pins. Pins on the west and east edges are on M4 and pins on the north and south edges on M5, both at a pitch of
0.048 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Pins
     - Track use
   * - west
     - dq_*
     - whole edge
     - 285
     - 11% of M4
   * - east
     - link<N>_* and link<N>_credit, link 0 at the north
     - whole edge
     - 552
     - 20% of M4
   * - north
     - pp_in_valid, pp_in_data
     - east two thirds
     - 545
     - 19% of M5
   * - south
     - pp_out_valid, pp_out_data
     - east two thirds, with a gap just west of the centre
     - 545
     - 19% of M5
   * - south
     - clk_core, clk_pp
     - the gap just west of the centre
     - 2
     -
   * - south
     - reg_*, clk_reg, scan_clk, rst_*_n, scan_mode, scan_en, scan_in, scan_out
     - west third
     - 138
     - 10% of M5

Descriptor strips. Stage 1 stands in a strip under the north pins and stage 2 in a strip above the south pins, both over
the east two thirds. Each stage is 545 flops, about 200 um2, so each strip is a few rows high. The 544 wires between
them run north-south on M5 and M7 over the cell path, which runs east-west on M4 and M6. They use about 11% of the M5 and
M7 tracks over the east two thirds.

Routing layers. Signals and clocks route on M1 to M7. M8 and M9 carry only the supply straps.

Clock trunk
===========

clk_core enters at the gap in the south pins and passes its test multiplexer. A placed trunk follows: a stem north to
mid-height on M7, and a spine west to east on M6 with taps for the packer, the ungated centre and a north-south branch
on M7 beside the gearbox column. The packer gate stands at the packer tap and the eight gearbox gates along the branch,
each beside its gearbox. The trunk uses a double-width, double-spacing rule and LVT or SLVT buffers. Leaf trees are
built below each tap and gate and balanced together, and SRAM clock pins are leaves of the same trees as the flops
beside them. The CB write clocks hang below the packer gate, and the CB read clocks and MASK on the ungated centre.

Enable flops. Each gate's enable flop stands beside its gate and is clocked from a leaf of the ungated tree, so its
clock arrives with the leaves that compute work. The path from work into the flop is then an ordinary path between
leaves. The short path from the flop to the gate's enable pin loses only the difference between leaf and trunk arrival
(about 180 ps) out of the 1 ns cycle.

Insertion and skew. clk_core insertion is at most 350 ps and skew at most 80 ps over every flop and SRAM clock pin at SS.
The insertion was estimated from the SS Liberty tables by timing a model of the longest path (the south pin to a
gearbox leaf, about 215 um of trunk), with loads of 12 to 15 fF on trunk nets and 25 to 32 fF on the gate and leaf nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - LVT (ps)
     - SLVT (ps)
   * - port and test multiplexer
     - 54
     - 46
   * - four trunk repeaters
     - 110
     - 88
   * - regional gate
     - 64
     - 53
   * - three leaf levels
     - 117
     - 92
   * - total
     - 345
     - 279

Wire resistance adds under 10 ps on the double-width trunk. LVT alone leaves no room once the 5% late derate is applied
(362 ps), so the trunk and gates use SLVT and the leaves LVT, about 305 ps and 320 ps derated. Skew is split into 40 ps
within the leaf tree of one tap or gate and 40 ps between taps, which covers the trunk's arrival mismatch and the gate
delay against the balancing delay on the ungated taps. Both figures are measured at the first clock tree, and the trunk
report gives insertion and skew for each region.

clk_pp tree. clk_pp has its own tree from its south pin, with at most 350 ps of insertion to balance with the packet
processor. One branch serves the stage 2 strip and one crosses the core to the stage 1 strip, balanced against each
other. The two data stages are clock-gated by their valid bits. By the same tables, three repeaters, the valid gate and
three leaf levels come to about 320 ps in LVT.

Power grid
==========

The grid is designed for at most 3% static drop per rail, with each SRAM assumed to draw 1 mW. Rails are on M1 and M2. Straps on M5
(north-south) and M6 (east-west) cover the core, and the M5 straps cross the macros' M4 supply pins, at least two of
each net over every macro, the 8.36 um wide CB macros included. The block's supply pins are straps on M8 and M9 over the
whole outline, joined to M6 by via stacks. The 3% is the block's share. In a hierarchy the drops of the levels add, so
the chip's grid down to these pins must fit in what remains of the chip's limit.

Scan
====

Every flop except the first stages of synchronizers is a scan flop, so that a first stage drives only its second stage.
There are 24 chains, each within one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - scan_in[20:0], scan_out[20:0]
     - clk_core (21 chains)
   * - scan_in[21], scan_out[21]
     - clk_reg
   * - scan_in[23:22], scan_out[23:22]
     - clk_pp

Chains hold at most 1,000 flops, and their length is set from the flop count at RTL freeze. The clk_pp chains hold the
1,090 descriptor flops and the second synchronizer stage. The 21 clk_core chains hold up to 21,000 flops against the
11,000 to 13,000 expected. Chains are stitched by location after global placement and ordered again once the clock
tree stands: each chain keeps its flops and is taken by nearest neighbour, and a hop into another leaf whose clock
arrives later is avoided, since it needs hold delay in both modes. Every clock gate takes scan_en on its test enable,
so every region shifts. The scan ports stand in the RTL with the outputs tied low until stitching.

Budgets
=======

Timing is signed off at SS (0.63 V, 100 C) with on-chip variation, and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - dequeue
     - west
     - 400 ps
     - 400 ps
   * - links
     - east
     - 550 ps
     - 550 ps
   * - credit
     - east
     - 500 ps
     -
   * - descriptor in and out
     - north, south
     - 410 ps
     - 410 ps
   * - register port
     - south
     - 4 ns
     - 4 ns
   * - scan, in shift
     - south
     - 40% of scan_clk
     - 40% of scan_clk

Budgets count from the mean clock arrival at the block's registers. Every input is driven by BUFx2_ASAP7_75t_R and every
output loaded with 10 fF. The minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - setup uncertainty
     - 3% of the period (30 ps clk_core, 27.27 ps clk_pp, 300 ps clk_reg and scan_clk)
   * - hold uncertainty
     - 10 ps
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs, which have only a typical view
   * - clk_core tree
     - insertion at most 350 ps, skew at most 80 ps over flops and SRAM clock pins
   * - clk_pp tree
     - insertion at most 350 ps
   * - SLVT cells
     - at most 35% of cells
   * - idle standard-cell power
     - at most 18% of full load, with the input and descriptor bus idle and the links enabled
   * - static IR drop
     - at most 3% per rail, 1 mW per SRAM
   * - placed cells
     - about 50,000

Estimates. The SRAM views are typical only, so every figure that rests on them is an estimate: SRAM read stages, clock
skew and insertion at the SRAM pins, timing slack through the macros, IR drop and power. The SRAM read data arrives
218 ps after the clock in the typical view, 240 ps with the 10% derate, which leaves about 700 ps for logic in the cycle
after a read.

The idle ratio is measured by the idle testbench run, and the 24-cycle bound and the throughput by the latency and
workload runs.

Packer protocol models
======================

The packer's handling of context state, with its write-back queue, bypasses and the flush race, was model-checked at
two contexts before the RTL was written, in a cycle model of the pipeline and a message model (make model). The models
check that one copy of a context's state is current at any time, that bytes are neither lost nor duplicated, that
cells of a context leave in sequence order, and that the pipeline cannot deadlock. The rules of Flush and Back-pressure
are those of the RTL. Where they differ from the rules that the models fixed, the difference and the testbench run that
covers it are listed in Packer protocol models, section Differences in the RTL.
