==============================================
r17: the six mutants that survived release 1.1
==============================================

The mutant check of r15 caught 26 of 30 mutants over all modules and 18 of 20 in control logic. The sign-off
command's proof gave no answer on the six survivors within its time limit, so each was taken up by hand: what it
changes at the block's ports, and either a test that fails on it or the reason why no input sequence can make a port
differ. The RTL is unchanged. Each mutant was made again as a patch on a scratch copy of the RTL (the patches are in
r17_mutants/, applied with ``git apply``) and run through all twelve testbench runs in Verilator, assertions
included. The three tests were also run on the sign-off command's own mutated netlist of r15, selected by its mutant
number, where assertions are left out.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - Test or argument
     - After, by patch
   * - 1
     - ftx_read_sched, bank 1: link 0 yields to link 1 whenever link 1 is above the last grant
     - survived
     - argument A, no port can differ
     - passes every run
   * - 11
     - ftx_cell_buffer: allocating cell 30 does not clear its free bit
     - survived
     - backpressure, the last-cell case
     - backpressure fails
   * - 12
     - region gate of link 7: the enable pin of the clock gate stuck at 1
     - survived
     - argument B, no port can differ
     - passes every run
   * - 24
     - packer region gate: work stuck at 1
     - survived
     - argument B, no port can differ
     - passes every run
   * - 108
     - ftx_reg_file: init_addr loses its reset and keeps counting through the reset
     - survived
     - reset_core, a 128-cycle core reset with a read waiting
     - reset_core fails
   * - 110
     - ftx_pack_writeback: busy stuck at 1, so the packer's work is always high
     - survived
     - argument B, no port can differ
     - passes every run

Tests
=====

Mutant 11. With lowest-first allocation, cell 31 is taken only when cells 0 to 30 are all in use, and a mutant that
never clears cell 30's bit then hands out cell 30 a second time. The question was whether 32 cells can be in use at
once. The reserves (Back-pressure) admit a beat at 5 free cells and 6 free queue entries, and up to five more items
can take a cell after the counts stop the input. Every stopped link holds two cells, so 16 are in the gearboxes and
16 more can sit in the queue and the close stage. The case that uses both reserves to the end is 26 cells in use with
10 of them queued, then a nine-beat burst followed at once by four one-beat bursts of alternating contexts. The
nine-beat burst keeps the state port to one read and one write, so all four bursts behind it pass the write-back
rule, and the full close of its first cell is not yet counted in queue_free when the last beat is admitted. The new
step of the backpressure run builds this case and reads STATUS::

   last cell: 13 beats taken, 0 free cells, 0 free queue entries

On the mutated netlist the run then fails on the cell whose buffer space was taken twice::

   BENCH FAIL: cell ctx 1 seq 14 dest 1521 bytes 32 start 1/0 link 0 differs (seen/expected): byte 0 11/b6

On the patched RTL the assertion count_matches_map fails first. The specification's Back-pressure section now states
that both reserves can be used up at once. The comment of the existing fill_buffer step, which said that at most 31
cells could be in use because four cells stream at most, was wrong on both counts and now only says what the step does.

Mutant 108. The sweep writes CTX and MASK at init_addr in every cycle of the reset too, so every row is still
cleared, and masks and sequence numbers cannot tell the mutant. What changes is the length of the sweep after the
release: it ends 256 cycles after the release only if init_addr starts at 0, and the mutant has counted once for each
reset cycle. reset_core now holds rst_core_n low for 128 cycles with a register read waiting in the bridge, and the
read must not complete within 256 cycles of the release (Resets, Init sweep)::

   design:    read over a long core reset done 311 cycles after the release
   mutant:    BENCH FAIL: ... register read acknowledged 191 cycles after a 128-cycle core reset, inside the sweep

A first attempt that checked MASK rows 0 to 3 after a 6-cycle reset passed on the mutant, for the reason above, and
was not kept.

Mutant 1, bank 0. Before the netlist was traced, the mutant was taken to be in bank 0, and reset_core gained a step
that makes two cells the first traffic after a core reset, picked in one cycle for links 0 and 1, and checks that both
are sent within 100 cycles. The same change in bank 0 (r17_mutants/1-bank0.patch) stalls both links for good and fails
that step. The sign-off mutant is in bank 1, where the step cannot reach it (argument A), but the step stays, because
it checks a start-up case that no run had made before.

Arguments
=========

A. Mutant 1. The changed term decides between link 0 and link 1 in bank 1 when both request with equal urgency, and it
differs from the design only while bit 0 of that bank's above_last is set. A grant sets above_last to the links above
the granted one, so bit 0 is set only from a core reset to the first bank 1 grant after it. In that window a read
scheduler holds only reads of beat 0, since beat 1 is the first read in bank 1. A link asks for its first bank 1 read
in the cycle after the bank 0 grant of a cell of two beats or more, with read_active set and room, because the link
then holds at most two beats: that cell's beat 0 and the beat of at most one earlier one-beat cell. Bank 0 grants
one read a cycle, so no two links ask for their first bank 1 read in the same cycle, and the first such request is
alone and is granted at once. The window therefore closes at its first request, and two bank 1 requests never meet in
it. A reset clears the read cursors, held and the slots together with above_last, so the same holds after a reset in
mid-traffic. With room as a free input, as in a proof of the read scheduler alone, the mutant can differ: link 0 is
granted beat 0, has no room for a cycle while link 1 is granted its beat 0, and both then ask for beat 1 together.

B. Mutants 12, 24 and 110. All three leave a regional clock gate open when the design closes it (24 and 110 both make
the packer's work always high). The gate's enable flop loads work at one edge and opens the region for the next, so
the design skips edge n + 1 only when work was low in cycle n. The mutants only add such edges, so they are equivalent
if no flop of the region would change at one of them:

- Link 7's gearbox. Work low means no pick, an empty slot, no current cell, an empty FIFO, no beats held or in flight,
  no read active and link_valid low. The FIFO is written only three cycles after a grant, counted in held, so
  fifo_write is low. No header is ready, so take, advance and pop are low. The output register still loads when
  link_valid is low, but it loads zeros that it already holds, because link_first and link_last are only ever set
  together with link_valid. The gearbox's own assertion gate_open_for_change, which holds in every run, checks the
  same condition from the gated side.
- The packer. Work low means no beat in the input register or stages 2 and 3, no flush stage, no running burst, no
  open cell, no buffer write, close or event pending and an empty write-back queue. No beat enters in the next cycle,
  because the dequeue handshake is part of work, and no flush enters, because a flush is injected only after two
  bubble cycles in which flush_busy is high. Every register with an enable then holds. The registers that load at
  every edge (the stage valids, active_count, the write-back queue's entry_valid, staged_select and entry_select, the
  event flags) load the values they already hold. CTX, REM0, REM1 and the CB write ports see no enable. At an extra
  edge the SRAM model drives unknown read data, which is used only in the cycle after a read.

A reset opens every gate, so the region that the design resets one edge later is reset at once in the mutants. It is
idle at that edge (link_valid already low), and its state agrees again one edge later.

Backing checks
==============

A scratch copy of the testbench, not committed because it reaches inside the design, ran every one of the twelve runs
with two more instances of the block beside the design: one with the packer's gate always open and one with link 7's
gate always open. At every clk_core edge it compared every output port of the three, and also the packer's outputs
to the ungated logic (accept_allowed, the close and buffer write ports, cell_alloc). It also counted bank 1 requests
before the first bank 1 grant after each reset, and the fewest free cells.

.. list-table::
   :header-rows: 1

   * - Figure, over the twelve runs (160,142 clk_core edges)
     - Count
   * - cycles in which a port or a packer output differs, packer gate always open
     - 0
   * - cycles in which a port differs, link 7's gate always open
     - 0
   * - cycles with the packer's gate closed in the design
     - 98,611
   * - cycles with link 7's gate closed in the design
     - 127,090
   * - cycles with a bank 1 request before the first bank 1 grant after a reset
     - 14, each with a single request
   * - fewest free cells (backpressure; every other run keeps 13 or more)
     - 0

The comparison was seen to fail on a copy in which the same instances hold the gates closed instead.

Sign-off mutant check
=====================

The sign-off command ran lock, design, bench and mutants on commit 9066b8d, which holds the three tests. The draw
took the same 50 mutants as in r15::

   PASS  mutants      2 of 2 items passed, 1016 s
           note: survivor 1 (all): rtl/ftx_read_sched.sv:86: '!above_last[bank][link]' stuck at 1, ...
           note: survivor 12 (all): rtl/ftx_clock_gate.sv:8: g_link_gate[7].u_gate_link.enable_q stuck at 1 ...
           note: survivor 24 (all): rtl/penistone_ftx.sv:283: u_packer.work stuck at 1 in 'dq_handshake | packer_work' ...
           note: survivor 105 (control): rtl/ftx_egress.sv:67: u_egress.u_read_sched.data_at_buffer[1] stuck at 1 ...
           note: survivor 110 (control): rtl/ftx_pack_writeback.sv:167: u_packer.u_writeback.staged_valid stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Draw
     - r15
     - r17
   * - all modules (bar 85%)
     - 26 of 30, survivors 1, 11, 12, 24
     - 27 of 30, survivors 1, 12, 24
   * - control logic (bar 70%)
     - 18 of 20, survivors 108, 110, with 95 and 105 proved equivalent
     - 18 of 20, survivors 105, 110, with 95 proved equivalent

Mutant 11 is caught by backpressure and mutant 108 by reset_core. Mutant 105, which loads the bank 1 east register in
every cycle instead of only when a beat is at the buffer register, was proved equivalent in r15, and in this run its
proof ended without an answer, so it counts as a survivor again. The RTL and the proof are the same in both runs, so
the bench changes did not cause this. A gearbox writes its FIFO from the east register only in a cycle whose tag was
loaded at the same edge as the register, so the extra loads are never read. The bench runs took 5.8 s in Verilator
against 4.9 s in r15 (reset_core 16,597 cycles against 15,627, backpressure 22,357 against 20,117).

After that run, the last-cell step was changed to wait a fixed 60 cycles for its 13 beats instead of waiting for the
input to drain, so that a design that stops early fails with its count instead of at the watchdog. On a copy with a
cell reserve of 5 it reports ``last cell: 5 of 13 beats taken, 5 free cells and 5 free queue entries left``. The twelve
runs pass with this change on the design, mutant 11 still fails backpressure on the sign-off command's mutated
netlist, and mutant 108 still fails reset_core. On that commit the sign-off command's lock, design and bench checks
passed again (18 of 18 bench items); its mutant check was not run again.

Not checked
===========

No formal proof was made for arguments A and B. The sign-off command's own proof gave no answer within its limit, and a
proof of the read scheduler or a gearbox alone fails on inputs that the rest of the block never gives, so a proof would
have to take in the egress or the packer with their data paths. The lockstep comparison covers only the stimulus of
the twelve runs. Four-state and gate-level behaviour of the mutants were not run. The patches and the scratch
comparison were built with -O0; the twelve runs passed on the design in both those builds and in the sign-off run's
own.

Release 1.2 draw
================

The mutant check on the release 1.2 RTL drew one survivor in the read scheduler's ranking of start reads::

   note: survivor 1 (all): rtl/ftx_read_sched.sv:83: bit 3 of a constant inverted in 'urgency[link] = words_held[link];',
         in the logic of u_egress.u_read_sched.urgency (Yosys's $mux, pin A, bit 3 of 5)

Pin A is the arm for reads that are not streaming, which holds START_WORDS (8) and 31. Bit 3 is set in both, so the
mutant ranks start reads at 0 and other first reads and read-ahead at 23 (r17_mutants/start_rank.patch). The change
from 31 to 23 alone alters no grant, because a gearbox never holds more than 16 words. The change from 8 to 0 puts
start reads ahead of every current read, even one that is due at once.

The backpressure run gained a step, start_waves, from the specification's Data flow and Underrun sections. Link 0
starts an 8-beat cell, and 0 to 5 cycles later the seven other links get credit back in one cycle, each with a cell
of one or two beats waiting. Their start reads then wait in bank 0 with link 0's third read, which becomes a current
read due 5 cycles after link 0's header and must go first. Each wave must also send exactly one cell on every link, a
check that failed on a scratch copy of the testbench expecting two. With the patch on a scratch copy of the RTL, and the RTL's
assertions taken out as in the sign-off check, the run fails at a delay of 2 cycles for both cell lengths, with
seeds 1, 2 and 3::

   BENCH FAIL: 28155.5 ns cycle 28156: link0 idle cycle inside a cell
   BENCH FAIL: 28155.5 ns cycle 28156: link0_valid low inside a cell, after its header and before its last word

With the assertions kept, the gearbox's no_underrun_in_cell fails first at the same edge. A probe in a scratch copy
of the RTL saw the mutant grant link 0's read with 3 words in hand, one short of on time. The design passes all
twelve runs with seed 1, and the backpressure run with seeds 2 to 5. The step adds 3,280 cycles to backpressure
(28,447 to 31,727). The twelve runs took 5.7 and 7.4 s before and 6.7 and 8.1 s after, in two passes each of an -O1
Verilator build on a machine shared with a sign-off run.

A scratch version of the step with link 0 sending three cells and delays of 0 to 99 cycles failed on the mutant at
the delay of 2 cycles alone. Start reads that arrive while link 0 is in mid-cell delay its reads by at most 7 cycles,
which leaves them on time, so the kill rests on the start of link 0's cell. In that sweep the probe saw the design
grant no current read with fewer than 7 words in hand. The sign-off mutant check was not run again, and the step was
not run on the sign-off command's own mutated netlist.

The sign-off command's mutant check of release 1.2's configuration in make ci on commit 3258bff drew the same mutant
and found it surviving with this step in the bench (Runs, r29). The step fails on the RTL patch in Verilator, as above,
but not on the command's mutated netlist. Why the two differ was not found. The step stays, and the survivor stays listed.

Start ties and the survivors of release 1.3
===========================================

The sign-off command's start-rank mutant is not the change of start_rank.patch. Synthesis unrolls the loop over the
links, so each link's urgency has a $mux of its own, and the command inverts bit 3 of one of them. In its mutated
netlist that $mux is the first one compared in the grant of every other link, which makes it urgency[0]: link 0's
start reads rank at 0 and its other first reads and read-ahead at 23, while the seven other links keep 8 and 31. In
start_waves link 0 starts the long cell beside seven starting links, so the mutant only moves link 0's own start
reads forward and displaces no current read. The mutant check of release 1.2's configuration on commit 76a6c59
(``signoff run signoff/penistone_ftx.toml --only mutants -j 3``) drew the same mutants as in Runs, r29, and mutant 1
survived. Its twelve runs, repeated from the command's bench with ``+signoff_mutant=1``, all passed.

The backpressure run gained a step, start_ties, from the specification's Data flow section (round robin among equal
ranks, one pointer for each bank). A lone one-beat cell on link L moves the pointer of bank 0 past L. Two idle links
then get a one-beat cell each in one pick cycle, so their start reads tie in bank 0, and the link that comes first
after L in round-robin order must send its header first. The other link's cell is queued first, so that the queue
order cannot decide it. Each L from 0 to 7 is taken once with link 0 against the link after L and once with the links
two and four places after L, so every link is the later one in some case. The step adds 3,600 cycles to backpressure
(31,727 to 35,327). On a scratch copy of the RTL with link 0's two arms changed alone, and the assertions left out,
it fails in 8 of the 15 cases::

   BENCH FAIL: 31249.0 ns cycle 31249: start tie after link0: link1 header at cycle 31226, not before link0 header at cycle 31225

With start_rank.patch, which changes all eight links, the ties stay ties and the step passes, while start_waves
fails as before. The two steps therefore cover the change in one link and in all of them.

The same mutant check with the step in the bench caught mutant 1 in backpressure, on the command's own netlist::

   BENCH FAIL: 31249.0 ns cycle 31249: start tie after link0: link1 header at cycle 31226, not before link0 header at cycle 31225

The twelve runs of the command's bench took 8.8 and 9.4 s in its two passes before the step and 9.2 and 9.6 s after,
on a machine shared with a whole sign-off run. The command's design and bench checks pass on commit bc9791c (18 of 18 bench
items, 7.2 s for the twelve runs).

Survivor 26 of the ECO's draw is not, as Runs, r29 has it, the round-robin term in every bank and position. In the
command's mutated netlist of the ECO, the changed $logic_not is that of above_last[1][0] in the compare of link 0
against link 1 in bank 1. This is mutant 1 of r15 and of the table above, and survivor 27 of release 1.2's draw.
Argument A holds for the ECO, because it rests on when bank 1 requests arrive after a reset, and the ECO changes only
the ranks. The term stuck at 1 in every bank and position, made by hand on a copy of the patched RTL with the
assertions left out, fails workload, reset_core and backpressure within 3,900 cycles (``link1 idle cycle inside a
cell``), because two links above the pointer with equal ranks then block each other.

Survivor 106 (control) loads the east register of bank 1 in every cycle, as mutant 105 of release 1.2's draw does
(Sign-off mutant check, above). It changes no port (argument C):

C. rd_data[1], the buffer register, loads only at an edge that ends a cycle with read_pending[1] set, and
data_at_buffer[1] is set in exactly the next cycle, because read_pending and at_macro both take the bank 1 grant
and at_buffer follows at_macro, all three reset together. The design's east register therefore loads the buffer
register once after each of its loads and then holds the same value, and the mutant's extra loads load that value
again. After the first bank 1 read from power-up both registers agree in every cycle, and before it the register
is not read, because a gearbox takes fifo_data only in a cycle in which data_at_east[1] names it.

A scratch copy of the patched RTL, not committed, counted both cases over the twelve runs. A copy of the east
register that loads in every cycle differed from it in none of the 28,831 cycles in which a gearbox read it, nor in
any other cycle after reset. The same copy loading bank 0's buffer register instead differed in all 3,492 such cycles
of the workload run. Before the first bank 1 grant after each reset, bank 1 had a request in 14 cycles, never two at
once, while bank 0 had two together, links 0 and 1, in one cycle of reset_core, which is the step of mutant 1 in
bank 0.

The mutant check of the ECO's configuration on commit d50ffbd, after make eco_source
(``signoff run signoff/penistone_ftx_eco.toml --only mutants -j 3``), caught 27 of 30 mutants over all modules and 19
of 20 in control logic. Its survivors are 12, 24 and 26 over all modules, and 111 in control logic, which makes the
write-back's busy term stuck at 1 like mutant 110 of release 1.2 (argument B). In this run the command set mutant 106
aside by its rule for reads that no output uses and drew 111 in its place, where in Runs, r29 it had kept 106 as a
survivor. With the new step all twelve runs pass on the release 1.2 RTL (make -f tools/sim.mk bench) and on the
patched copy (make eco_bench).

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.2, commit 76a6c59
     - Release 1.2, with start ties
     - ECO, with start ties
   * - all modules (bar 26 of 30)
     - 26 of 30, survivors 1, 12, 24, 27
     - 27 of 30, survivors 12, 24, 27
     - 27 of 30, survivors 12, 24, 26
   * - control logic (bar 14 of 20)
     - 18 of 20, survivors 105, 110
     - 18 of 20, survivors 105, 110
     - 19 of 20, survivor 111, with 106 set aside
   * - proved equivalent
     - 26, 95
     - 26, 95
     - 1, 96

Every survivor left changes no port by argument A (27 and 26), B (12, 24, 110 and 111) or C (105). No formal proof
was made of argument C or of A for the ECO, and the scratch counts cover only the stimulus of the twelve runs. make
queue_depth fails backpressure at a queue depth of 32 in the last-cell step (``the last-cell case is set for a
16-entry queue, not 32``), on commit 76a6c59 as well as with the new step, which passes there. The four-state runs of
the simulator were not made.

Last-cell case at other queue depths
====================================

The failure of backpressure at a queue depth of 32 came from the bench. The last-cell step filled the buffer with 26
cells, 16 of them held two to a stopped link and 10 queued, which leaves 6 free cells and 6 free queue entries only
with a 16-entry queue, and it failed at once at any other depth. At 32 the run stopped there before the step made any
traffic, and every other step passed (make -f tools/sim.mk queue_depth on commit ecbda29)::

   BENCH FAIL: 12667.3 ns cycle 12667: the last-cell case is set for a 16-entry queue, not 32

The step now queues QUEUE_DEPTH - 6 of the 26 cells and holds the other 32 - QUEUE_DEPTH two to a stopped link
(Specification, Back-pressure). A link that is to hold fewer than two cells gets exactly as many credits, so the
queued cells wait for credit, and the rest of its 8 credits come back once the links take words again. At 16 every
link still gets 8 credits and holds two cells, and the run's log differs from the one before only in a new line::

   26 cells held: 10 queued at depth 16, 6 free cells, 6 free queue entries

make -f tools/sim.mk queue_depth now runs all twelve runs at each depth instead of backpressure and workload alone.
Each run must also report the depth in STATUS at rest.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Before, commit ecbda29 (backpressure and workload)
     - After (twelve runs)
   * - 16
     - both pass, last cell 13 beats taken, 0 free cells, 0 free queue entries
     - all pass, 10 queued, then 13 beats taken, 0 and 0
   * - 32
     - backpressure fails as above, workload passes
     - all pass, 26 queued, then 13 beats taken, 0 and 0

The design therefore meets the case at 32 as it does at 16. The step was seen to fail at 32 on mutant 11
(r17_mutants/11.patch) in a scratch copy built without assertions, on the cell that takes the twice-allocated buffer
space::

   BENCH FAIL: cell ctx 1 seq 14 dest 1521 bytes 32 start 1/0 link 0 differs (seen/expected): byte 0 f5/ec

At 32 the same copy also fails one step earlier, in fill_buffer, which it passes at 16. With assertions,
count_matches_map fails first at both depths.

At 16 the run checks 1,659 cells in 35,327 cycles before and after the change. At 32 it checked 1,648 cells in 32,987
cycles with the step failing and now checks 1,680 in 35,267. Backpressure alone also passes at depths 17 and 24,
where 11 and 18 cells are queued and one link holds a single cell at 17. The twelve runs pass at the released depth
(make -f tools/sim.mk bench) and on the patched copy of release 1.3 (make eco_bench), and in that copy also at depths
16 and 32 (queue_depth run in build/eco/src, 24 of 24 pass). All runs were Verilator builds
with -O0 on one thread. The simulator's runs, the four-state runs and the sign-off command's bench and mutant checks
were not made on this change.
