=====================================================
r28: start reads by due cycle, reviewed, modelled, tested
=====================================================

Release 1.2 ranked a new cell's start reads as current reads with 8 words in hand. The fifth design review found that
five or seven other links starting cells in the 4 cycles before the measured cell delay its header beyond the
24-cycle bound (DR-26). The requirement counts the other links' read-port traffic as part of the bound, not as
contention, so release 1.3 ranks each start read by a due cycle of its own: 5 and 7 cycles after the first cycle in
which the cell's first read was requested as a start read, earliest due first, a current read first at an equal due
cycle, and a start read past due as due now (PENISTONE-FTX specification, section Data flow). The rule was reviewed and
model-checked before the RTL patch was taken into the ECO (Runs, r27).

Review
======

The rule went to a review from the requirements, the architecture, the specification and the interface manual alone
(PENISTONE-FTX design review, section Sixth review). The review's own cycle model ran about 80,000 cases. It could not
break the rule: 23 cycles at worst over start waves of 1- to 8-beat cells, one-beat cells with their padding and
odd-beat backlogs, and no current read granted with fewer than 4 words in hand. Its three findings were in the text
around the rule. DR-30: Read port, Underrun and Latency still described the 1.2 rank. DR-31: the latency bound still
excluded other links' starts. DR-32: it was not said whether the round-robin pointer moves on every grant. The text
of all three is fixed.

Model check
===========

formal/read_sched.m models the read scheduler and the gearboxes cycle by cycle by the written rules, at eight
gearboxes (PENISTONE-FTX formal models, section Read scheduler model). Runs of make model:

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Bound
     - States
     - Time
     - Result
   * - read_sched_13
     - 1.3
     - 24 cycles
     - 21,549,205
     - 165 s
     - no error
   * - read_sched_13_extra3
     - 1.3
     - 22 cycles
     - 2,899,859
     - 14 s
     - counterexample at 23 cycles, expected
   * - read_sched_12
     - 1.2
     - 24 cycles
     - 5,228,072
     - 28 s
     - counterexample (DR-26), expected

The runs are cut down to 8-beat cells, other links always ready and a first pick at most 3 cycles before the measured
one. Within those limits the 1.3 rule gives 23 cycles and no pause inside a cell. The 1.2 rule misses the bound.

The underrun is checked by a second model, formal/read_bank.sv, which keeps of each gearbox only what one bank sees
(its waiting read and due cycle, or a floor on the next one) and lets link<N>_ready of any gearbox go low at any time.
Each of its rules is a bound taken from the specification, and ties go to any read of equal rank, so a pass covers
the cycle rules (PENISTONE-FTX formal models, section Read bank model). It is proved with the property checker's PDR
engine, an unbounded proof:

.. list-table::
   :header-rows: 1

   * - Bank
     - Rank
     - Gearboxes
     - Result
   * - 0
     - 1.3
     - 5
     - no current read granted with fewer than 4 words in hand (63 s); with the check raised to 5 words, also passes
       (599 s)
   * - 1
     - 1.3
     - 5
     - passes (264 s alone; make model runs it at 4)
   * - 0 and 1
     - 1.2
     - 5
     - passes
   * - 0
     - 1.3
     - 4, check raised to 7 words
     - counterexample, expected; with 6 words it passes, so the least slack at this size is 2 cycles
   * - 0
     - 1.3
     - 6 and 8
     - not finished in 900 s

The case of five or six headers taken in one cycle (DR-23) needs six gearboxes or more, so it stays undecided under
both ranks. No underrun was found at any size.

Testbench
=========

The latency run of the patched copy (eco/bench_start_waves.patch) times the DR-26 case at the ports. The other links'
8-beat cells wait in the spray queue without credit, and their credit is given so that they start in the 4 cycles
before the measured cell's first read request, at most two a cycle, in eleven link orders. Each trial checks that
every other cell started in that window (moved 4 cycles later, the check fails: "0 of 7 other links started in the
window").

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2 RTL with the new bench
     - First 1.3 patch
     - Final 1.3 patch
   * - five other links starting
     - 25 to 26 cycles, FAIL
     - 22 cycles
     - 21 cycles
   * - seven other links starting
     - 27 cycles, 34 in three orders, FAIL
     - 24 cycles
     - 23 cycles
   * - random traffic on the other links, seeds 1 to 200 (make eco_latency_seeds)
     - 20 cycles
     - 20 cycles (seed 53)
     - 20 cycles (seed 53)
   * - underrun search, 400 seeds of 100,000 cycles (make eco_underrun_search): fewest words at a current grant in
       the scheduler's count, most headers taken in one cycle with the third read waiting
     - no underrun, 4
     - no underrun, 4, 5
     - no underrun, 4, 5

The first patch met the bound, but with seven links it took 24 cycles where the model allows 23. A probe of that case
showed the measured cell's start reads granted with start counts of 5 and 6, one cycle after the written due cycles.
The scheduler counts words in hand without the word on the link, 4 x held - word, one less than the W of the
specification, whose due cycle t + W - 4 counts that word. The first patch ranked a start read with s cycles left with
a current read of 4 + s in the scheduler's count, so a current read due in the same cycle went first and one due a
cycle later tied. The final patch ranks it with 3 + s, and the specification now defines W with the word on the
link. With it, the start waves take 21 and 23 cycles, as the model gives. The same count means that the closest grant
of the underrun searches, 4 in the scheduler's count, had 5 words in hand and came one cycle before its due cycle.
Release 1.2's constant of 8 words was in the scheduler's count as well.

A sweep that moved the other links' starts to the measured cell's start cycle and the 3 cycles after it gave 25 to 28
cycles on 1.3. A probe of all eleven orders traced each case. The measured cell was 6th or 8th in the spray queue when
it could first be picked, so the four-oldest window of the sprayer delayed its pick by 2 to 4 cycles. The read
scheduler added at most 5 cycles, as in the DR-26 case. The specification counts a cell outside the four oldest
entries as contention (DR-29), so these cases lie outside the bound, and the sweep is not part of the bench.

The twelve bench runs of the final patched copy pass in Verilator. The latency run of the first patch also passed in
the four-state simulator. The
patched copy's bench runs in CI (make eco_bench). Its twelve runs took about 55 s together in the -O0 build on a
loaded machine, against 50 s before the new case.
