===========================
PENISTONE-FTX design review
===========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and
recomputing its budgets. Each row gives a fault shown by a failing case, and the specification carries every fix.
Testbench runs are named by their +test argument. Status gives the outcome of the covering runs on the current RTL, or
the reason a row is open.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Reset cleared the link enables, which shut every regional gate through reset. Gated flops with a synchronous
       reset saw no edge, so link<N>_valid came out of reset unknown, and the init sweep could not reach CTX below the
       closed packer gate.
     - high
     - The nine enable flops reset to one and stay on through the reset and the sweep.
     - reset_core, with every gate closed before a core reset, checking link valids low and sequence numbers restarting
       at 0 after the sweep; the four-state reset script (no control output unknown after reset).
     - covered, passes
   * - DR-2
     - An enable flop that samples the region's state one stage late opens an idle packer one edge after the first
       beat, which the second beat then overwrites. A sleeping gearbox opens two edges after its pick and loses the
       slot.
     - high
     - Each enable flop is loaded at the edge at which work enters its region: the packer's from the dequeue
       handshake, a gearbox's from its pick.
     - gaps, with idle gaps that close every gate before each burst, so that each burst's picks wake sleeping
       gearboxes, checking every byte.
     - covered, passes
   * - DR-3
     - Back-pressure on free cells alone: with no credit on any link, the 25th closed cell finds the 24-entry queue full
       while 7 cells are free, and its descriptor is lost. When the last cell is taken, about six accepted beats are
       still ahead of the buffer write.
     - high
     - dq_ready falls at a reserve of free cells and free queue entries that covers the beats in flight, the open
       cell and one flush. Every close is then accepted.
     - backpressure, with credit withheld on every link under full-rate input, checking no loss and no sequence gap,
       at the chosen depth 16 and in the depth 16 and 32 runs of make -f tools/sim.mk queue_depth.
     - covered, passes
   * - DR-4
     - A link disabled in the middle of a cell stopped its gate with a word in flight and link valid high on a frozen
       word. The cell, its slot and its credit were never freed, and repeated disables hung the block.
     - high
     - A disable stops new picks at once. The gearbox sends its current and slot cells and closes its gate only with
       no data and no read in flight.
     - link_toggle, which disables and re-enables links in the middle of cells under traffic, checking that every
       cell ends with link<N>_last and traffic resumes.
     - covered, passes
   * - DR-5
     - A flush had one spare CTX cycle but needs a CTX read and write-back, a buffer write, a MASK read and a queue
       entry. Under a long burst of another context its padded beat met that burst's beat at the buffer write, and one
       was lost.
     - high
     - A flush runs as a one-beat burst behind a two-cycle input bubble.
     - flush, with flushes under full-rate input of other contexts, checking bytes and sequence numbers; the packer
       pipeline model.
     - covered, passes
   * - DR-6
     - A rule that no cell closes with one beat needed look-ahead. A full cell could close only after 64 more bytes
       (27 to 83 cycles of latency), and a two-beat maximum could not split three whole beats.
     - high
     - Cells close at 8 beats at once, and a burst's last cell of one beat is padded. Worst link load 37.3 bytes a
       cycle against 39.75, worst latency 20 cycles.
     - latency (a 256-byte packet, then short packets of one context), 20 cycles at most; workload and small_packets,
       1.0 beat a cycle.
     - covered, passes. The case of a long burst of one context is DR-16.
   * - DR-7
     - The scheduler read only a gearbox's current cell, so every cell boundary left the link idle for four cycles.
       With 64-byte packets over changing contexts a link needed 14.9 cycles a cell against 12, about 81% of line
       rate.
     - high
     - The scheduler reads ahead into the slot's cell, the FIFO holds three beats, and the next header follows the last
       word.
     - small_packets, with 64- and 65-byte packets over changing contexts on six links at 53 of 64 cycles, 1.0 beat
       a cycle; workload, 1.0 beat a cycle over mixed lengths; latency, 20 cycles at most.
     - covered, passes
   * - DR-8
     - A MASK write in the first cycle after a core reset was acknowledged and then cleared by the sweep. A descriptor in
       the first clk_pp cycle after rst_pp_n rose met stage 1 still in reset and vanished.
     - medium
     - reg_ack waits for the end of the sweep. A reset ends when its synchronizer releases, and pp_in_valid stays low
       until a stated clk_pp edge after rst_pp_n rises (the fourth, after DR-15).
     - reset_core and reset_pp, each alone in mid-traffic, with a MASK write or a descriptor in the first cycle after
       the reset ends.
     - covered, passes
   * - DR-9
     - Packets of 32 bytes or less in alternating contexts need a CTX read and write-back every cycle on the single-port
       SRAM, and a padded 64-byte cell for every beat, which six links cannot carry.
     - high against "any packet mix"
     - None. The single-port context SRAM and the 64-byte minimum cell come from the requirements. The guarantee covers
       packets of 33 bytes or more (every Ethernet frame), shorter ones in alternating contexts run at about half
       rate, and the limit is listed for integration.
     - small_packets, with 32-byte packets in alternating contexts, checking every byte and reporting the rate:
       0.557 beats a cycle.
     - covered, passes (the rate is reported, not judged)
   * - DR-10
     - Thirteen clk_core chains of at most 800 flops hold 10,400 flops, while the planned structures need 11,000 to
       13,000.
     - medium
     - 24 chains (2 clk_pp, 1 clk_reg, 21 clk_core) of at most 1,000 flops, lengths set from the flop count at RTL
       freeze.
     - The scan shift script through every chain; the floorplan and scan check in CI.
     - covered, passes: 24 chains of 67 to 671 flops shift on the final layout (run r05)
   * - DR-11
     - Clock insertion by hand comes to 330 to 350 ps at SS, and about 4,000 ungated flops at idle put the idle power
       ratio near 18%.
     - medium
     - Trunk on M6 and M7 with a double-width rule and LVT or SLVT buffers. Synthesis gates every register bank with an
       enable.
     - The trunk report at the first clock tree; the idle run with the idle power script at the first full pass.
     - covered, passes: 320.6 ps of insertion and 40.8 ps of skew at SS, idle power 17.9% (run r05)

Checked without fault: MASK addressing covers 2,048 destinations, the buffer map gives 32 cells of 8 beats with one write
and one read a cycle, CTX's 64 bits hold the context state, the SRAM area and the trial outline agree, pins use about 20%
of the edge tracks, an SRAM read leaves about 700 ps in its stage, the descriptor ports keep about 470 ps, and six links
carry 318 Gb/s against the 288 Gb/s of two-beat bursts.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-12
     - A context stays pending while its own burst is in the pipeline, because only the write-back changes its bits. A
       tick in the middle of the burst chooses it, and the flush reads the remainder that the burst has already taken,
       so the remainder's bytes are sent twice or after the burst's bytes.
     - high
     - A burst's state read clears the context's pending and aged bits and cancels a flush already chosen for it. The
       write-back sets pending again if a remainder is left.
     - flush, with FLUSH_HALF of 1 to 4 and bursts timed across ticks, checking bytes, order and sequence numbers;
       the packer pipeline model.
     - covered, passes
   * - DR-13
     - Back-to-back 33-byte packets of one context keep one burst going and complete an 8-beat cell only 14 cycles
       after its first beat, so the first packet's header word comes 14 + 12 = 26 cycles after its first beat, beyond
       the 24-cycle bound.
     - high
     - An open cell also closes 8 cycles after its first beat was written (close by age). The bound is then 20 cycles.
     - latency, with back-to-back 33-byte packets of one context: 20 cycles.
     - covered, passes
   * - DR-14
     - Plain round robin over the eligible links can give a cell to a link that is still sending and has only its slot
       free, while other eligible links are idle. The cell then waits up to a whole cell time and exceeds the latency
       bound with no contention at the input.
     - high
     - Among an entry's eligible links, those whose gearbox holds no cell are chosen first.
     - latency: a 256-byte cell on link 0 and a cell on link 7 leave the round-robin position at link 0, and the
       next cell, allowed on every link, must start on an idle link within 24 cycles while link 0 still sends. It
       starts on link 1 after 14 cycles, and went to link 0 after 34 cycles with the preference removed.
     - covered, passes
   * - DR-15
     - When rst_pp_n rises in the setup window of the synchronizer's first stage, the reset releases one edge late. A
       descriptor at the third clk_pp edge then meets stage 1 still in reset and is lost.
     - medium
     - The first edge at which pp_in_valid may be high moves to the fourth after rst_pp_n rises.
     - reset_pp, with a descriptor at the fourth edge for a release just after and just before an edge.
     - covered, passes

Third review
============

The first fix for the read port was written into the specification and reviewed from the requirements and the
specification alone, with a cycle model of the written rules, before its RTL was written. DR-16 to DR-18 are that
review's findings. DR-19 and DR-20 come from the closure runs (Runs, r09 and r10).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - With one buffer read a cycle, the read port's capacity equals the input rate. A burst at one beat a cycle fills
       it with reads of cells already on their links, and a new cell's first two reads wait: 27 cycles for a
       4,192-byte burst followed by 64 bytes in the next context. The first proposed fix (four priority classes and a
       four-beat FIFO) still gave 29 cycles in the review's model with mixed traffic ahead of and behind the packet.
     - high
     - Both banks are read each cycle, one read a bank and at most one a gearbox, reads of current cells first with the
       fewest words in hand first, a four-beat FIFO.
     - latency, with the 28-point sweep of bursts of 1,024 to 9,216 bytes and followers of 33 to 256 bytes in the same
       and the next context on six and eight links: 20 cycles at most.
     - covered, passes. Random traffic on the other links around the measured packet was added later and found the
       miss of DR-25.
   * - DR-17
     - A limit of four streaming cells lets four links with ready low hold a new cell's second read for as long as they
       stay low (136 cycles in the review's model), and links stuck in a cell hold their slots for good.
     - high
     - The stream limit is removed, since two reads a cycle serve eight links at full rate.
     - backpressure and link_toggle, with links stopped and restarted in the middle of cells.
     - covered, passes
   * - DR-18
     - Six links low in the same 11 of every 64 cycles leave cycles with no read request, which a port with no headroom
       over the input rate never makes up: the backlog grew to 402 cells in the review's model.
     - medium
     - Two reads a cycle give the port twice the input rate.
     - workload and small_packets with six links at 53 of 64 cycles; the review's model with aligned patterns.
     - covered in the model; the bench's ready patterns are not aligned across links
   * - DR-19
     - Packets of 32 bytes or less in changing contexts need a state read and a write-back on the single-port CTX and
       REM for every beat, and each beat leaves as a padded 72-byte cell: 0.498 to 0.556 beats a cycle against the
       requirement's one beat a cycle for any packet mix.
     - high
     - None within the planned memories and cell format. The specification derives the bound (0.5 from the state
       port, 0.552 from the links).
     - small_packets, six mixes measured with floors just below.
     - open, listed in signoff/pending with its figure
   * - DR-20
     - The idle power ratio was judged at TT (17.9%). At SS 0.63 V 100 C, where the targets stand, it was 20.1%: 1,439
       flops without a leaf gate (the flush vectors, the register file's counters, the sprayer's pick descriptors)
       were still clocked at idle.
     - medium
     - Explicit clock gates on those banks, and the check judges at SS.
     - idle, with the idle power check at SS and TT.
     - see Runs, r11

Fourth review
=============

The two-bank read as built (Data flow, and Pipeline and latency) was reviewed from the requirements and the
specification alone, with a cycle model of the written rules: eight gearboxes with the four-beat hold limit and one
request each, one grant a bank a cycle with the stated order, data 4 cycles after the grant and the header rule. The
model ran about 16,000 random and searched cases with cells of 1 to 8 beats and found no late word inside a cell and
no high-severity fault. DR-21 to DR-24 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-21
     - Every cell starts in bank 0, so a cell of B beats makes ceil(B/2) of its reads there. Eight links restarted
       together with a backlog of 3-beat cells (96-byte packets in changing contexts) need 8 x 2 / 13 = 1.23 reads of
       bank 0 a cycle, and on one link beat 2 of a cell and beat 0 of the next are only 5 words apart. The review's
       model drained 3-, 5- and 7-beat cells at 81.2%, 87.2% and 90.6% of line rate. Two reads a cycle therefore do not
       serve eight links at full rate, the 8-word spacing of a gearbox's reads in one bank does not hold between cells,
       and the read port is not a limit only for the sustained rate.
     - medium
     - The architecture is kept. Data flow states the bank-0 limit while a backlog of odd cells lasts, with the floor
       (4B + 1) / (8 x ceil(B/2)) of line rate and the loss between cells only, and Throughput limits its claim to
       the sustained rate. The spacing in Underrun is corrected with DR-23.
     - backpressure, with a buffer of 3-, 5- and 7-beat cells filled while every link is stopped with credit and all
       eight restarted together, checking the drain rate against the floor, every cell sent and matched, and no idle
       cycle inside a cell.
     - covered, passes: 0.972, 0.905 and 0.965 words a cycle a link against floors of 0.813, 0.875 and 0.906 (seed
       1). The reserves hold the backlog to three or four cells a link, so the drain stays above the review's model.
   * - DR-22
     - The gearbox of an 8-beat cell holds four beats until the last word of beat 3 leaves, 16 cycles after the header,
       so beat 7 is requested 17 cycles after the header, not within 16. A cell's first four reads come on consecutive
       cycles, bank 0 serving beats 0 and 2 two cycles apart, so "at most once in a bank in 8 cycles" fails while a
       cell starts. The burst's partial last cell is in that phase when a short packet of the next context starts
       just behind it.
     - medium
     - Pipeline and latency uses 17 cycles, states that the earlier reads were granted when requested, and counts a
       cell's first four reads apart from its later reads. The count keeps 24 cycles for a packet that closes 4 or
       more cycles after the partial cell. For a shorter packet the bound rests on the latency run and the review's
       model (23 cycles at worst over the sweep, every round-robin start).
     - latency, with followers of 33 and 64 bytes in the next context after partial last cells of 3 to 7 beats, on
       six and eight links, and the 24-cycle check on every sample.
     - covered, passes: 16 cycles at most on these points, 20 over the run (seed 1)
   * - DR-23
     - The underrun argument covers only reads requested at the four-beat limit. Eight links with 8-beat cells,
       stopped with full FIFOs and their next reads in bank 0, restart together. Bank 0 grants the eight beat-4 reads
       over 8 cycles, gearboxes 4 to 7 then request beat 5 late, and gearbox 7's beat-5 read has a window of 4 cycles
       instead of 8. It is granted with 1 cycle of slack. The same shorter window applies to a beat 2 still waiting as
       read-ahead when its header goes out.
     - low
     - Underrun is argued from due cycles rather than requests, or states the minimum slack with the runs that
       establish it. The gearbox's no-pause assertion stays.
     - the testbench's no_pause_in_cell check on every link in every run, the gearbox's no_underrun_in_cell
       assertion, backpressure, and make underrun_search (400 seeds on the egress alone)
     - partly open. Underrun argues from due cycles and closes every case but five or six headers taken in one cycle
       with their third reads waiting, and the spacing of a bank-0 read after a start read (DR-25). Every run passes,
       and the search finds no underrun, with 4 words in hand at the closest grant.
   * - DR-24
     - A one-beat cell's only read is granted in cycle n and the cell is released at its last read. The packer can take
       it again and write its beat 0 into the same row. The read is safe only because the macro takes the read address
       at the edge that ends the grant cycle, which the specification did not state. A register added between the
       grant and the macro address would move the read toward the next owner's first write.
     - low
     - Data flow states that a read reaches the macros at the edge that ends its grant cycle, and that the next
       owner's first write reaches them three edges later (release registered at that edge, the cell free from the
       next, the write registered in the packer's merge cycle). The RTL is unchanged.
     - the cell buffer's assertions alloc_from_free, read_held_cell, write_held_cell and release_once in every run,
       and make buffer_owner_check, which binds an ownership check into the cell buffer for the twelve bench runs. It
       fails a read at or after the edge where the free list takes its cell back, a read of a beat that the cell's
       owner has not yet written or has already read, a release before every written beat is read, and a read and a
       write of one row of a bank at one edge.
     - covered outside CI, passes: 46,114 reads, 6,523 cells taken again within 4 edges of their last read, the next
       owner's first write 3 edges after the last read at the fewest (seed 1). A copy of the RTL that releases a cell
       at the edge of its last read passes the bench and every RTL assertion and fails this check (see Runs, r23).
       The RTL still has no assertion of its own on the rows, so a netlist run does not check them.

Checked without fault: eight links stopped with full FIFOs and their next reads in one bank are granted over 7 cycles
against a window of 8 (1 cycle of slack in the model), eight links at full rate with cells of an even number of beats or
one beat need at most 0.97 reads a cycle of a bank, one- and two-beat cells finish their reads before their header, a
gearbox never receives two beats in one cycle, read-ahead starts only after the current cell's reads are issued, two
cells ending together with a dropped cell are freed in one edge and cannot be taken in the same cycle, the formula
a + max(0, b - 1) follows from the header rule, the header rule meets the pipeline with no gap after the header, a link
disabled or a core reset in the middle of a cell frees every cell and leaves no gearbox with a beat on its way, reads of
current cells leave first reads and read-ahead at least 17% of each bank at full rate, neither bank's sustained demand
exceeds the beat written each cycle, and the credit and spray pick are not changed by the two-bank read.

Fifth review
============

The latency run with random traffic on the other links found DR-25. Its fix, the start-read rule of the read
scheduler, went into the RTL and the specification first and was then reviewed from the requirements and the
specification alone, with a cycle model of the written rules. DR-26 to DR-29 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-25
     - Random packets of 1 to 9,216 bytes on the other links, with the measured packet's links idle, enabled, with
       credit and ready. The new cell's first read waited behind current reads of three links and a first read that
       came before it in round robin, and its second read, not yet a current read, waited 5 cycles in round robin: 27
       cycles against 24 (seed 1), above 24 in 7 of 200 seeds.
     - high
     - Start reads: a cell's first read while its gearbox holds no beat, and that cell's second read, rank as a current
       read with 8 words in hand.
     - latency, with six phases of random traffic around the measured packets; make latency_seeds over seeds 1 to 200.
     - covered, passes: 20 cycles at most over the 200 seeds (Runs, r18)
   * - DR-26
     - Five idle links take 8-beat cells in the 4 cycles before the measured cell's first request. Each puts its start
       read and then its third read, current at 8 words in hand, in bank 0, and each grant moves the round-robin
       pointer past the measured gearbox, which loses every tie: a = 7, 26 cycles in the review's model, and 31 with
       seven links starting two a cycle.
     - high against the bound under any traffic, medium where the requirement's "without contention" excludes other
       cells starting on the read port
     - Release 1.3: a start read has its own due cycle, 5 and 7 cycles after the cell's first request, and is
       ordered by due cycle against current reads (Sixth review).
     - release 1.3 (the functional ECO): the latency run's start waves, 21 cycles with five links and 23 with
       seven (the 1.2 rule fails them at 26 and 34); the read scheduler model proves 23 cycles for start waves that
       begin up to 4 cycles before the measured pick and fails the 1.2 rule (PENISTONE-FTX formal models, section
       Read scheduler model)
     - closed in release 1.3; release 1.2 keeps the miss
   * - DR-27
     - The Underrun text put the third read 6 cycles after a start read's grant + 4. By the section's own timing the
       header goes out in cycle g + 4 and the third read is due 5 cycles after that, which is 5 cycles after g + 4.
     - medium
     - The text gives 5 cycles. The count is not redone for that spacing.
     - make underrun_search, the gearbox's no_underrun_in_cell and the bench's no_pause_in_cell in every run
     - text fixed; the count stays open (DR-23)
   * - DR-28
     - "No word in hand" was not defined in time. Judged in each cycle, a cell behind a one-beat cell ranks while the
       gearbox sends the padding words. Judged at the request, a read-ahead that still waits when the link runs dry
       keeps no rank.
     - low
     - Data flow says the test is made in each cycle on the beats held, and that only a cell of two or more beats has a
       second start read.
     - the bench runs with one-beat cells (small_packets, latency), which check data and the no-pause rule; no run
       checks the rank itself
     - text fixed, as built
   * - DR-29
     - The sprayer looks at the four oldest queue entries. With four older cells waiting for credit on other links, the
       measured cell is not picked however idle its own link is, and its latency has no bound.
     - medium
     - The latency bound names this as contention, as the requirement excludes it.
     - the latency run's traffic, whose background cells can use any of six or seven links with credit; the run does
       not check that the measured cell is among the four oldest
     - text fixed

Checked without fault in the review's model: seven links starting cells beside a link that streams with its reads at
9 to 12 words in hand (delayed, never late, 1 word of slack), 24,000 restarts of 4 to 8 links in lockstep and 160,000
random mixes of odd-beat, one-beat, starting and restarting traffic with no current read granted below 4 words in hand,
the Underrun step that no start read waits at t1, a current read outranked by a start read only with 9 or more words
in hand, the second start read granted with no wait in every case swept, and one-beat cells, whose only read is a start
read, with no current read to be late.

Sixth review
============

The start-read rule of release 1.3 (Data flow, the read scheduler's due cycles) was reviewed from the requirements, the
architecture, the specification and the interface manual, together with the earlier findings above. A cycle model of the
written rules was built for the review: eight gearboxes with the four-beat hold limit and one request each, one grant a
bank a cycle in the stated order, data 4 cycles after its grant, the header rule max(a + 5, a + b + 4), the sprayer's
two picks a cycle and link<N>_ready patterns. With the release 1.2 rank the model gives 22 and 32 cycles for the five-
and seven-link cases of DR-26, against 26 and 31 in the fifth review's model, so it finds that fault. Latency figures
below are 19 + H - (q + 6) cycles, where q is the first cycle in which the measured cell can be picked and H is its
header cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-30
     - Pipeline and latency still describes the release 1.2 rank. Read port and Latency say that a start read waits only
       for current reads with 8 words in hand or fewer. Underrun says that start reads go only before current reads with
       more than 8 words and that a start read granted in cycle g ranks as due at g + 4, and Latency calls the due-cycle
       rule not built. In the model, eight links restart within 3 cycles of each other after a stop, with a backlog of
       5-beat cells. In one cycle bank 0 grants a start read due 2 cycles later while a current read waits with 7 words
       in hand (due 3 cycles later), as Data flow requires and as Underrun excludes. Such grants were seen 7 times in
       600 restarts, over current reads with 7 and 8 words. The Underrun count rests on the excluded order, and an
       overdue start read, which ranks as due at its grant, falls outside it.
     - medium
     - Rewrite Read port, Underrun and Latency for the due-cycle rank. The count takes a start read as a current read
       due at its own due cycle, or at its grant cycle when it is granted late, and is redone with the third read due at
       least 10 cycles after the first start read's grant.
     - make underrun_search, the gearbox's no_underrun_in_cell and the bench's no_pause_in_cell cover an underrun. The
       order itself is not yet covered. A scheduler check should drive a start read due in 2 cycles against a current
       read with 7 words in hand and expect the start read granted.
     - text fixed. The read bank model proves no underrun with up to six gearboxes under the 1.3 rank. Its late read
       in bank 0 at eight gearboxes needs four picks in one cycle and is not one of the design (Runs, r32). With the
       pick limit, seven and eight gearboxes are not decided (the steps fail from the case of this row and DR-23,
       with current reads through the crossing, not shown reachable), so the count stays open with DR-23.
   * - DR-31
     - The latency bound still counts cells that start on other links in the same few cycles as contention (Latency
       bound, and the last paragraphs of Latency). The requirement excludes only contention for the packet's own links,
       so the read-port traffic of other links is inside the bound. As written, the release 1.2 rank, which takes 32
       cycles in the model with seven links picked two a cycle in the 4 cycles before the measured cell's first request,
       would still meet the stated bound. With the 1.3 rule the same cases take at most 22 cycles.
     - medium
     - State the 24-cycle bound under any activity of the other links and give the model's figures for start waves in
       place of the exclusion. DR-26 can then be closed on the bench run that follows.
     - the latency run of release 1.3 times the start waves of DR-26 (five and seven other links, two picks a cycle,
       eleven link orders) and judges 24 on each: 21 and 23 cycles
     - text fixed, covered
   * - DR-32
     - Item 2 of the bank order does not say whether the round-robin pointer moves on every grant or only on a grant
       that round robin decided, while Latency says every grant. Bank 0 grants gearbox 2 a current read by due order
       while the pointer stands at 0, and in the next cycle gearboxes 1 and 5 tie as start reads due in the same cycle.
       With the pointer moved past every grant gearbox 5 wins, and with the pointer held gearbox 1 wins.
     - low
     - Item 2 states that each bank's pointer moves past every grant of that bank.
     - not covered by a test of its own. The RTL moves the pointer on every grant of its bank, and the read
       scheduler model follows that reading.
     - text fixed

Checked without fault in the review's model, about 80,000 cases in all. The DR-26 case gave 21 cycles at worst with five
other links and 22 with seven, over 3,000 placements each of start cycles (two picks a cycle at most), links and
round-robin pointers. Start waves of cells of 1 to 8 beats on every other link, picked from 10 cycles before to 2 cycles
after the measured cell, gave 23 cycles at worst over 15,000 cases, with either pointer reading of DR-32. Cells behind
one-beat cells, whose only reads are start reads ranked during the padding words, gave 21 cycles with one- and two-beat
traffic and 22 mixed with 3- and 8-beat cells. The odd-beat backlogs of DR-21 (3-, 5- and 7-beat cells and mixes on the
seven other links, stopped and restarted together) gave 23 cycles over 7,500 cases. Hill climbing on latency with stops,
restarts and backlogs on the other links gave 22. In every case the header went out at most 4 cycles late, so the due
offsets of 5 and 7 cycles, which keep max(a + 5, a + b + 4) at 10 cycles or less after the first request when both are
met, were never reached. In drains of seven or eight busy links of odd-beat cells, start reads of cells behind a cell on
their own link went up to 2 cycles past their due cycle. No current read was granted with fewer than 4 words in hand.
The least was 4 in lockstep restarts of odd-beat backlogs, with either rank, and 6 in 4,000 searched cases with random
stops, where the release 1.2 rank reached 4. A start read past its due cycle ties with a current read due in that cycle
and loses, so it never takes the last cycle of a current read. A reset of one domain was checked against Resets only.
rst_core_n clears the read scheduler with the gearboxes and loses every cell in flight, so no due count survives it and
the first cells after the init sweep start from their own start cycles. rst_pp_n and rst_reg_n do not reach the
scheduler. The model was not run across a reset.
