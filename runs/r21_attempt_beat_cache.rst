=====================================================================
r21: attempt 3 at one beat a cycle, a context cache with a held beat
=====================================================================

Short packets in changing contexts miss the requirement of one beat a cycle for any packet mix (r10). Two bounds
hold them near half rate in release 1.1. Every one-beat burst needs a state read and a write-back on the single-port
CTX and REM memories, and every such beat leaves as a padded one-beat cell of 72 link bytes. This trial attacks both
at once. A small cache in flops keeps the whole state of recently used contexts, so that a burst whose context is
cached needs no memory access. A one-beat cell at a burst's end stays open in its context's cache entry, so that the
context's next burst continues it and the two beats leave as one cell of 72 link bytes for 64 payload bytes. The
trial is built as a patch on the released RTL (runs/r21_attempt_beat_cache.patch), and the RTL on main is unchanged.

Two contexts in turn now run at one beat a cycle on six and on eight links. A new context from 256 for each packet
stays at 0.5, because every burst misses the cache and costs a read and an eviction write. The random mix of 1- to
32-byte packets from a pool of 16 contexts rises from 0.51 to 0.62, held by the cache's hit rate. The block therefore
still misses one beat a cycle on every mix.

Design
======

The write-back queue becomes the cache (ftx_pack_writeback). It has 6 entries, and an entry is no longer written to
memory when the port is free. It keeps the newest state of its context until it is evicted. The 2 most recently
written entries stay, and entries beyond those 2 are evicted as soon as the port allows, least recently written
first, so that the other 4 behave as the release's write queue. The admission rule is the release's, with state reads
that hit the cache left out of the count, since their write-back replaces their own entry.

.. list-table::
   :header-rows: 1

   * - Item
     - Release
     - Trial
   * - state entries
     - 4, written to memory when the port is free
     - 6, written to memory only when evicted, 2 kept
   * - entry contents
     - context, 38 state bits, 248 remainder bits
     - the same, and a held cell (flag, cell, destination, start flag, start offset)
   * - state read
     - CTX and REM read for every burst and flush
     - memory read only when the context is in no entry, not staged and not being written back
   * - memory write
     - lowest queued entry, in a cycle without a state read
     - the evicted entry, in a cycle without a memory read
   * - one-beat cell at a burst's end
     - closed and padded
     - held, unless a packet of 33 bytes or more starts in it

Held cell. The beat is written into the cell buffer as usual, and its cell stays allocated. The entry holds the cell
number and the fields of its descriptor, and its sequence number is one less than the context's. This takes no 256-bit
register for the beat and no second buffer write when the cell is continued. A burst that finds a held cell in its
state reopens it with one beat, its age counted as if that beat had come in the cycle before the burst's first beat,
and its next whole beat goes to beat 1 in the other bank. At most 6 cells, one for each entry, are held at a time,
and they count against the free cells like any open cell.

Eviction. An evicted entry is written to CTX and REM without its held cell, which closes as a padded one-beat cell.
That close waits in a two-entry register queue for a cycle in which merge makes no close, so the eviction itself does
not depend on the merge stage's close decision. An entry without a held cell is evicted first. An entry is never
evicted while a burst or flush of its context is in the input register, the read stage, merge or the staged
write-back, which pins it. An eviction of a held cell without a remainder clears its context's pending, aged and
chosen bits through the flush controller's read port, so it waits for a cycle without a state read. Other evictions
can share a cycle with a state read that hits the cache.

Closing held cells. A held cell closes alone when its entry is evicted or when the packer has been quiet for 8
cycles, and a flush closes it. A context is pending while it holds a remainder or a held cell, so the flush timer
bounds the wait as it does for a remainder. A flush of a context with a held cell and a remainder writes the
remainder as the cell's second beat and closes one cell of 2 beats. Without a remainder it closes the held cell
alone. A core reset clears the entries, and the free list takes the held cells back.

Rules that change
=================

These interface and specification rules change with the trial, and the reference model follows them in the patch.

- PENISTONE-FTX interface, Cell rules. At the end of its burst a cell of one beat in which no packet of 33 bytes or
  more starts stays open for the context's next burst. It closes alone, padded to 64 bytes, when the context's cache
  entry is evicted, after 8 quiet cycles of the packer, or by the flush. A continued cell counts its age from one
  cycle before the continuing burst's first beat.
- PENISTONE-FTX interface, Header word. A flush cell that closes a held beat carries 32 plus the remainder's count
  (33 to 63 bytes) in 2 beats. Bytes past the count are zero, because the remainder is stored with zeros above it.
- PENISTONE-FTX interface, Flush, and the FLUSHES register. A context is pending while it holds a remainder or a held
  cell. FLUSHES counts flush cells that carry a remainder, and a flush that closes a held cell alone counts nothing.
- PENISTONE-FTX interface, Requests that meet. A flush bubble can also stay empty when the held cell of its context
  is closed by an eviction or after quiet cycles before the flush beat.
- PENISTONE-FTX specification, Back-pressure. Each close waiting after an eviction raises the queue reserve by one,
  and an eviction of a held cell needs a queue entry beyond the reserve, the waiting closes and the close register.
- The RTL assertion "flush of an empty remainder" now allows an empty remainder when the flush closes a held cell.

The 24-cycle bound for packets of 33 bytes or more is kept. A held cell never holds the first byte of such a packet,
and a continued cell closes by age no later than 6 cycles after the continuing burst's first beat. The latency run
passes on seeds 1 to 8 with at most 24 cycles, as the release does on the same testbench (21 cycles at seed 1, where
the release gives 23).

Model and testbench
===================

The model cannot follow the cache, so it learns the fate of a held cell from the observed cell at the held cell's
sequence number, as it already does for a flush. A cell of 32 bytes there means the held cell closed alone, a cell of
32 plus the remainder means a flush took both, and a cell of 64 bytes or more means the next burst continued it. Every
byte, destination, start offset and sequence number is still compared, and a held cell that never closes fails the
end-of-run check. The held beat's packets are not sampled for latency, like bytes that wait in a remainder.

The small_packets run counted cells for its one-beat windows and took each cell as one beat (or two 16-byte
packets). The trial sends cells of two beats, so the output side now counts payload bytes sent, divided by the packet
length. This is the only testbench change. With the release RTL it gives the release's figures for seeds 1 to 8
(Verilator).

Figures
=======

Rate in beats a cycle from the small_packets run (Verilator, seed 1 as in the sign-off run below, seeds 1 to 8 in
brackets), against the release's seed 1 figures. The bounds are the trial's, derived below.

.. list-table::
   :header-rows: 1

   * - Window
     - Release
     - Trial
     - State-port bound
     - Link bound
     - Binds
   * - 64- and 65-byte packets, six links
     - 1.0000
     - 1.0000 (1.0000)
     - 1.0 or more
     - 1.104 or more
     - input, 1.0
   * - 32 bytes, two contexts in turn, six links
     - 0.5525
     - 0.9975 (0.9950 to 1.0000)
     - none, no memory access
     - 1.104
     - input, 1.0
   * - 16 bytes, two contexts in turn, six links
     - 0.5563
     - 0.9950 (0.9950 to 1.0000)
     - none, no memory access
     - 2.208
     - input, 1.0
   * - 32 bytes, a new context each, from 256, six links
     - 0.4975
     - 0.4988 (0.4988 to 0.5038)
     - 0.500
     - 0.552
     - state port
   * - random 1 to 32 bytes, pool of 16, six links
     - 0.5124
     - 0.6174 (0.6068 to 0.6250)
     - 0.641
     - 1.25
     - state port
   * - 32 bytes, two contexts in turn, eight links
     - 0.5563
     - 1.0000 (1.0000)
     - none, no memory access
     - 1.778
     - input, 1.0
   * - 16 bytes, two contexts in turn, eight links
     - 0.5550
     - 1.0000 (1.0000)
     - none, no memory access
     - 3.556
     - input, 1.0
   * - 32 bytes, a new context each, from 256, eight links
     - 0.5000
     - 0.5025 (0.5000 to 0.5038)
     - 0.505
     - 0.889
     - state port
   * - random 1 to 32 bytes, pool of 16, eight links
     - 0.5144
     - 0.6250 (0.6125 to 0.6312)
     - 0.644
     - 1.97
     - state port

Counts in the windows below come from a copy of the trial RTL with event counters added, which is not in the patch
(seed 1).

Two contexts in turn. Every state read hits, since each context's entry is among the 2 kept (799 hits, no memory
access in the window). Each context alternates between holding a one-beat cell and continuing it, so two 32-byte
packets leave as one cell of 2 beats, 72 link bytes for 2 beats, or 36 a beat. Six links carry 39.75 link bytes a
cycle, which allows 1.104 beats a cycle, and eight carry 64 (1.778). Four 16-byte packets fill one such cell, 18 link
bytes a beat (2.208 and 3.556). The input, one beat a cycle, binds. The figure below 1.0 is on the output side, where
a 2-beat cell that is still in flight at the window's end counts 2 of 800 beats (0.0025), and 4 for 16-byte packets.

A new context each from 256. Every burst misses (399 of 399 on six links, 397 of 401 on eight), and each miss takes
a read and an eviction write on the single port, so the bound is 0.5 beats a cycle (0.505 on eight links with 4
hits). The held cell is almost always evicted alone, 400 padded one-beat cells in the window, so the link bound is the
release's 0.552 on six links and 0.889 on eight. The port is busy in 799 of 799 cycles on six links and 794 of 799 on
eight.

Random mix. Hits are 218 of 991 bursts on six links, so 773 misses take 1,546 port cycles, and the bound is
1 / (2 x 773/991) = 0.641. Cells of at most 2 beats (436 for 991 beats) need 31.7 link bytes a beat, which six links
carry at 1.25 beats a cycle. The measured 0.6200 taken (0.6174 sent) is 0.024 under the state-port bound, because
the port stands idle in 53 of the window's 1,599 cycles. The input register is empty in 5 of them, and an owed
eviction is held back in 7, which happens when the oldest entries are pinned, the close queue is full or a release
needs a cycle without a state read. In the other 41 or more the read stage holds a hit and no eviction is owed, since
entries are evicted only beyond the 2 kept, so the port does no work that a later miss could use. The bound scaled by
the busy cycles, 0.641 x 1,546/1,599, is 0.620, the taken rate. On eight links the same count gives
0.644 x 1,554/1,599 = 0.625 against 0.6250 measured.

Bench verdict
=============

``signoff run signoff/penistone_ftx.toml --only lock,design,bench`` on the trial (the patch applied to main at
f2dd963):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   FAIL  bench        17 of 18 items passed, 1533 s
           fail run/test=backpressure: BENCH FAIL: 14147.3 ns cycle 14147: last cell: 13 of 13 beats taken,
           2 free cells and 3 free queue entries left

On the same base the other eleven runs pass with the reference model on seeds 1 to 8 (88 of 96 runs, Verilator). The
backpressure run fails one check in its last-cell step, on every seed. That step fills 26 cells and then sends a
9-beat burst and four one-beat bursts of two contexts in turn, and it expects them to take the last free cell and the
last queue entry. Under the release's rule they form 6 cells. Under the trial's rule the burst's one-beat tail is held
and taken up by the first one-beat burst of its context, the two bursts of the other context share a cell, and the
last burst is held, so 4 cells form (3 closed and 1 held) and 2 cells and 3 queue entries stay free. The reference
model agrees with every cell sent, and the RTL assertions that a cell allocation finds a free cell and a close finds
a queue entry held in every run. The check's expected counts follow the release's cell rule, so the trial cannot pass
it as written, and it was left as it is. The bench verdict of the trial is therefore a failure on this one check.

On main at 98b7254, which adds a change to the read scheduler, the twelve runs were repeated on seeds 1 to 8
(Verilator). The small_packets figures are the same as above, the backpressure check fails as above, and reset_core
fails at seed 4 with 17 model errors ("cell that should be dropped was sent", context 190, sequence numbers 2 to 18).
The release passes that seed. The run disables every link before a core reset. A held cell of context 190 closes
after the disable, and the sprayer drops it, so it is never observed. The model waits for that observation before it
places the context's later cells, and at the reset it judges them against the link enables of that moment, which
mark them as drops although they were sent before the disable. This is a weakness of the trial's model, which learns
the fate of a held cell only from the observed cell, and it is not mended. The sign-off run above was made before
98b7254, with the same trial files.

Cost
====

Synthesis and placement with the project's flow (make place, 4 threads), clocks ideal, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Trial
   * - cells after synthesis
     - 50,065
     - 52,910 (+5.7%)
   * - registers after synthesis
     - 17,862
     - 18,788 (+926)
   * - cell area after synthesis
     - 15,028.3 um2
     - 15,596.6 um2 (+3.8%)
   * - placed slack, clk_core
     - +34.8 ps
     - +23.4 ps
   * - placed slack, clk_pp
     - +213.8 ps
     - +221.7 ps
   * - placed slack, clk_reg
     - +5,286.9 ps
     - +5,240.9 ps

A make place run of the release RTL gives the release's figures above exactly, so both columns come from the same
flow. Both runs predate the read scheduler change of 98b7254. The worst clk_core path of the trial runs from
u_packer.u_flush.remaining[14] to remaining[15], the flush timer's down-counter, which the trial does not change (a
zero test and a chain of eleven OR2 gates, 905.8 ps against 929.2 ps required). The worst endpoint of the new logic
is the close queue's descriptor (close_wait_desc, +102.8 ps), and the first memory pin of the packer is REM0's write
data at +145.8 ps. An earlier build of the trial,
which evicted only in cycles without any state read, synthesized to 52,927 cells and placed at +39.5 ps. The 926
registers are mostly the 2 added entries and the held-cell fields (6 entries of 317 bits and a staged copy against 4
entries of 294 bits and a staged copy), and the close queue.

Larger caches
=============

The random mix is held by the hit rate of 2 kept entries against a pool of 16 contexts. The same RTL with other
values of WRITEBACK_ENTRIES and WRITEBACK_KEEP (ftx_packer.sv) was run in simulation only (small_packets, seed 1,
Verilator, not synthesized):

.. list-table::
   :header-rows: 1

   * - Entries, kept
     - Random, six links
     - Random, eight links
     - New context from 256, six links
     - Registers added to the trial, estimated
   * - 6, 2 (the trial)
     - 0.6174
     - 0.6250
     - 0.4988
     - 0
   * - 8, 4
     - 0.6873
     - 0.6787
     - 0.5012
     - about 640
   * - 12, 8
     - 0.8494
     - 0.8530
     - 0.5062
     - about 1,900
   * - 20, 16
     - 1.0000
     - 1.0000
     - 0.5162
     - about 4,500

The small_packets run passes in each. With as many kept entries as the pool holds contexts every read hits and the
mix runs at one beat a cycle. No cache of a practical size helps contexts drawn from all 256, where each burst costs
a read and an eviction write.

Outcome
=======

The trial reaches one beat a cycle for two contexts in turn, at 32 and 16 bytes, on six and on eight links, and
raises the random short mix to 0.62. It does not reach one beat a cycle on every mix. A new context for each packet
from 256 stays at 0.5, set by the single-port state memories, which take a read and a write for every burst that
misses, and by the padded one-beat cells (0.552 on six links) behind that. The random mix is set by the hit rate of
the cache. The bench fails one check whose expected counts follow the release's cell rule, and on the newest main one
reset_core seed fails on the trial model's handling of a dropped held cell.

Not run: mutants, coverage, equivalence, clock tree, routing and sign-off past the bench. The slack is from placement
with ideal clocks, and the CTX and REM timing rests on the typical-only SRAM views, so it is an estimate. Held cells
meet the flush in 20 flushes over the twelve runs at seed 1 (13 with a remainder), and no run aims at that case.

The patch applies to main at 98b7254 with ``git apply runs/r21_attempt_beat_cache.patch`` and touches
rtl/ftx_packer.sv, rtl/ftx_pack_writeback.sv, model/ftx_model.sv and tb/ftx_tb_tests.svh.
