==========================================================
r20: short packets, attempt 2 with the state in registers
==========================================================

Release 1.1 misses one beat a cycle for packets of 32 bytes or less in changing contexts (PENISTONE-FTX
specification, Throughput, Short packets). Every one-beat burst reads the state of its context from CTX, REM0 and
REM1 and writes it back, and the three single-port macros share one address, so the state port allows 0.5 beats a
cycle (0.556 with merged write-backs). This trial cuts the accesses a burst needs. It was built as RTL on release
1.1, whose packer files main still carries, and is kept as r20_attempt_state_registers.patch, which applies to both.
The RTL on main is unchanged.

Design
======

Every burst needs its context's remainder count before it can align a byte, and every packet start needs the
pending destination for the DEST_ERRORS check. These move out of CTX into a context table of flops, 21 bits for each
of the 256 contexts:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - count
     - 5
     - remainder bytes, read at the first beat of every burst
   * - destination
     - 11
     - destination of the pending bytes
   * - first start
     - 5
     - offset of the first packet start in the remainder, 31 for none

The table is read in the input stage with the context of the beat or of the flush, and written at the edge at
which a write-back leaves merge. A read in that cycle takes the write-back itself. The init sweep clears it with CTX.
CTX keeps the sequence number alone. REM0 (bytes 0 to 15) and REM1 (bytes 16 to 30) get their own addresses.

With the count known at the first beat, each memory is read only when the burst needs it:

- CTX, when a beat of the burst completes a whole beat, since only then does a cell open. A burst of short packets
  may complete its first whole beat at a later beat, and that beat reads CTX. An input-stage count, one stage ahead
  of the merge count and checked against it by an assertion, finds that beat.
- REM0, when the count is 1 to 15 (the append changes REM0, which has no write mask), or when a whole beat
  completes. A burst that starts at 16 bytes or more with a beat that completes nothing adds only to REM1, and its
  REM0 read moves to the first beat that completes a whole beat, if there is one.
- REM1, when the count is above 16.
- none of them for a field that the newest copy already holds, in merge, staged or in the write-back queue.

A write-back writes CTX only when the burst read the sequence number, REM1 only for a new count above 16, and REM0
only for a nonzero new count after a whole beat or after an append that started below byte 16. The queue keeps a
dirty bit for each memory in each entry, and each memory writes its lowest dirty entry in a cycle in which it is not
read. A write-back merges into its context's entry field by field: it keeps an older sequence number when it carries
none, and drops the dirty bit of a remainder half that lies beyond the new count. An entry freed by a memory write
becomes free at the next edge, so a copy matched by a read is still there in the resolve cycle.

Rules that changed
==================

No interface rule changed. Cells form, close and carry sequence numbers exactly as in release 1.1, DEST_ERRORS counts
the same packets, and flushes are chosen and timed as before, so the reference model is unchanged. These rules of
the specification changed:

- Data flow and Pipeline and latency. The state is split between the context table, CTX (sequence number) and the
  two REM halves, each addressed on its own. A read may come from a later beat of a burst (the sequence number and
  REM0), still one stage before the resolve stage, so the latency does not change.
- Flush, race rules. Write-backs wait in four entries with a dirty bit for each memory, each memory drains on its
  own, and a state read fetches from memory only what the newest copy lacks.
- Back-pressure. The write-back room rule counts contexts, not reads: the queue's entries, the staged write-back
  unless it merges into an entry, and the reads in flight whose context holds no entry and was not counted already,
  plus one for the beat behind dq_ready. A flush slot counts even when the flush is cancelled.
- Flush. The input slot takes the flush context in the flush slot, cancelled or not, because the slot never holds an
  input beat. This only keeps the cancel compare off the table read path.

Without the changed room rule a first build ran 16-byte pairs at 0.570 beats a cycle, since three reads in flight
and the staged write-back filled the four entries in every cycle.

Figures
=======

The small_packets run of the testbench in Verilator, seed 1, with the release figures of the same run:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.1
     - Trial
     - State-port bound
     - Link bound
     - Binds
   * - 32 bytes, two contexts in turn, six links
     - 0.5525
     - 0.5500
     - 1.0
     - 0.552
     - links
   * - 16 bytes, two contexts in turn, six links
     - 0.5563
     - 1.0000
     - 2.0
     - 1.104
     - input, one beat a cycle
   * - 32 bytes, a new context each, six links
     - 0.4975
     - 0.5012
     - 0.5
     - 0.552
     - state port (CTX)
   * - random 1 to 32 bytes, six links
     - 0.5124
     - 0.5763
     - 0.587
     - 1.07
     - state port (REM0)
   * - 32 bytes, two contexts in turn, eight links
     - 0.5563
     - 0.8875
     - 1.0
     - 0.889
     - links
   * - 16 bytes, two contexts in turn, eight links
     - 0.5550
     - 1.0000
     - 2.0
     - 1.778
     - input, one beat a cycle
   * - 32 bytes, a new context each, eight links
     - 0.5000
     - 0.5012
     - 0.5
     - 0.889
     - state port (CTX)
   * - random 1 to 32 bytes, eight links
     - 0.5144
     - 0.5681
     - 0.587
     - 1.72
     - state port (REM0)
   * - 64 and 65 bytes, changing contexts, six links
     - 1.0000
     - 1.0000
     -
     -
     - input

Over seeds 1 to 8 the trial gave 0.5450 to 0.5525 and 0.8875 for the 32-byte pairs, 0.9950 to 1.0000 and 1.0000 for
the 16-byte pairs, 0.4975 to 0.5025 and 0.5000 to 0.5025 for a new context each, 0.5637 to 0.5822 and 0.5669 to
0.5787 for the random mix (six and eight links), and 1.0000 for 64 and 65 bytes. The release gave 0.5112 to 0.5156
and 0.5100 to 0.5156 for the random mix over the same seeds.

Bounds. A one-beat burst of 32 bytes leaves as a padded cell of 72 link bytes, so six links carry 39.75 / 72 = 0.552
and eight links 64 / 72 = 0.889 beats a cycle. A 16-byte burst completes a beat every second time, which doubles both.
In the random mix a burst starting at count c with L bytes completes a beat when c + L >= 32. With c spread evenly
over 0 to 31 and L over 1 to 32 that is 528 of 1,024 bursts, or 37.1 link bytes a burst, so the links allow 1.07
(six) and 1.72 (eight).

For the state port, each memory's accesses per burst set its bound, and the largest binds:

- 32 bytes, two contexts in turn. The count stays 0, so REM0 and REM1 are never used. Every burst opens a cell and
  needs its sequence number, but with bursts back to back the previous burst of its context is in merge in the read
  cycle and gives it, so CTX takes at most one write a burst: 1.0. A probe bound into the packer for this run (not
  part of the patch) counted 30 CTX reads and 710 writes for 710 bursts on eight links.
- 16 bytes, two contexts in turn. Every second burst opens a cell (one CTX write) and every other one leaves 16
  bytes (one REM0 write), and reads again come from merge: 0.5 accesses a burst on each of CTX and REM0, so 2.0. The
  probe counted no reads and 400 writes on each in 800 cycles.
- 32 bytes, a new context each. The context's last write-back has left the queue long before, so every burst reads
  and writes CTX: 0.5. The probe found CTX busy in 800 of 800 cycles (397 reads, 403 writes).
- Random mix. By the rules above, with no copy found, a burst takes on average 1.03 CTX, 1.70 REM0 and 0.94 REM1
  accesses. REM0 binds at 1 / 1.70 = 0.587.

Gaps over 0.01. The random mix runs 0.011 (six links) and 0.019 (eight links) below its REM0 bound. Copies in the
queue save some REM0 reads (93 of 921 burst starts found one on six links), and REM0 took 1,456 and 1,465 accesses
in the 1,600 cycles, 1.58 and 1.61 a burst. REM0 stood idle in 144 and 135 cycles, while the write-back room rule
held the input in 677 and 691 cycles, so the four queue entries, not the macro, cost the last few percent. Every
other window is within 0.01 of its bound. The new-context windows read 0.0012 above 0.5 because two to five of about
400 bursts found their context still in the queue.

Bench
=====

``signoff run signoff/penistone_ftx.toml --only lock,design,bench`` from the trial worktree, with the testbench and
model of main at the time of this record (the review of the two-bank read and the latency run under random traffic
included):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  bench        18 of 18 items passed, 1496 s

The same run measured a first-word latency of 19 cycles, and 19 under random traffic, inside the 24-cycle bound.

All twelve runs were also run with seeds 1 to 8 in Verilator, 96 runs, and every one passed. The floors of the
small_packets run are those of the release.

The short packets of the small_packets run are bursts of one packet, so the new read paths are reached mainly by the
random traffic of the latency run and by the flush run. Over seeds 1 to 8 a later beat of a burst read the sequence
number 436 times and REM0 140 times in the latency, flush and small_packets runs. A segment added to a copy of the small_packets run outside
the repository, not part of the patch, offered runs of one to four packets of 1 to 32 bytes in one context, from the
pool of 16, for three times 4,000 cycles. With seeds 1 to 8 it made about 300 late REM0 reads and 1,300 late
sequence-number reads each, and every cell matched the model (about 9,600 cells a seed).

The trial adds six assertions: the input-stage count against the merge count, a whole beat without a sequence
number, an input beat in a flush slot, a late REM0 read that finds a queued copy, a write-back with nothing to
write, and a write-back without REM0 bytes that meets a queued copy with them. Each was seen to fail on a mutant of
the trial RTL (the late REM0 read only with the added segment), and the release's queue overflow check held in every
run.

Cost
====

Synthesis and placement with ``make place SYNTH_THREADS=4 PNR_THREADS=4 SCAN_MAX_LENGTH=1100``, on the release RTL
with the trial applied (the later change to the read scheduler on main is not in it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - synthesis cells (FLOW-040)
     - 50,065
     - 59,295
   * - synthesis registers (FLOW-040)
     - 17,862
     - 23,187
   * - synthesis area (um2)
     - 15,028.3
     - 17,226.2
   * - placed design area, utilization
     - 17,174 um2, 65%
     - 19,847 um2, 75%
   * - clk_core scan chain length needed
     - under 1,000
     - 1,049
   * - placed setup slack at SS, ideal clocks, clk_core
     - +34.8 ps
     - +66.4 ps
   * - clk_pp
     - +213.8 ps
     - +238.8 ps
   * - clk_reg
     - +5,286.9 ps
     - +5,283.6 ps

The release figures come from its make signoff build. The table costs 5,376 flops (256 x 21), and the registers grew
by 5,325, since the write-back entries lost the count, destination and start fields (22 bits each) and gained three
dirty bits and two valid bits in place of one valid bit. The read port of the table is a 256-to-1 selection of 21 bits, and with the write
decode and enables it accounts for most of the 9,230 extra cells.

Encodings weighed. The start flag is folded into the 5-bit offset (31 means none, since a start lies below the
count), which saves 256 flops and is built. The count and the destination are needed at every burst start and every
packet start, before any memory read. Keeping the destination in CTX would bring back a CTX read for every burst
with pending bytes, and a burst that sets it would have to read the sequence number to rewrite the word, since the
macros have no write mask. The spare byte of REM1 is not read below 17 bytes, so it cannot hold the start offset.
21 bits a context is the least this scheme needs.

Scan. The 22,000-odd clk_core flops need chains of 1,049 flops on the 21 clk_core chains, over the specification's
1,000. The first placement stopped at scan stitching for that reason. The figures above come from a placement with
the limit raised to 1,100 on the make command line, which is not part of the patch. Adopting the trial would need a
22nd and 23rd clk_core chain, two more scan port pairs, or fewer flops.

Timing. The worst clk_core path at placement is the table read, from the input-stage context through the 256-to-1
selection into s2_state_dest[4] (+66.4 ps), with the REM0 enable next (+74.6 ps). Three placements before the final
one failed, and each led to a change in the trial RTL:

.. list-table::
   :header-rows: 1

   * - Placement
     - clk_core worst
     - Failing
     - Worst path
     - Change
   * - 2
     - -104.9 ps
     - 64
     - u_reg_file.event_count[33] to event_count[63] (28 levels, +230.6 ps in the release), then
       u_flush.last_read_context through the cancel compare and the table read into s2_state_dest[4] (-68.6 ps)
     - the flush slot selects the input context
   * - 3
     - -59.7 ps
     - 627
     - u_flush.phase through the input context, the queue match that held back a memory write, the free entry and
       the target into entry_remainder[3][239]
     - memory writes no longer skip a matched entry, and a freed entry is free from the next edge
   * - 4
     - -20.9 ps
     - 5
     - u_flush.pick through the cancel compare and the room rule into u_flush.phase[0], and a gearbox into the CB0
       read address (-15.6 ps)
     - the room rule counts the flush slot
   * - 5
     - +66.4 ps
     - 0
     -
     -

The register-file counter path of placement 2 did not return in the later netlists, and the CB0 read address path
of placement 4 met in placement 5. Neither logic changed, so both are variation of synthesis and placement.

Not run: clock tree, routing, extraction and sign-off timing, equivalence, coverage and mutants. Placement at 75%
leaves less room for the clock tree and hold buffers than the release's 65%, and that was not tried.

Result
======

The trial does not reach one beat a cycle on every mix. It reaches it for 16-byte packets in two contexts, where
the release gave 0.556. It raises the random short mix from 0.512 and 0.514 to 0.576 and 0.568 (six and eight
links), and 32-byte packets in two contexts on eight links from 0.556 to 0.8875. Three limits remain:

- 32-byte one-beat bursts leave as padded 72-byte cells, and six links carry 0.552 of them a cycle whatever the
  state scheme does.
- A new context for every 32-byte packet still reads and writes its sequence number in CTX for every burst, 0.5
  beats a cycle (0.5012 measured).
- The random mix is held at 0.587 by REM0, whose bytes 0 to 15 are read and rewritten by most bursts, and the
  four-entry queue loses a further 0.01 to 0.02.

The cost is 5,325 registers, 9,230 cells, 10 points of placed utilization and two more clk_core scan chains.
