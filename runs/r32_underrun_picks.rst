=============================================================
r32: the read bank model with the sprayer's picks, and reruns
=============================================================

After release 1.3 the read bank model (PENISTONE-FTX formal models, section Read bank model) gave a late current read
in bank 0 at eight gearboxes: four start reads in one cycle, then four current reads through the crossing, all due in
the same cycle (test case model_bank_start_burst.txt). The model let any number of gearboxes start in one cycle. This
run adds the sprayer's limit to the model, sharpens the lemma of its induction proof where failed steps showed it to
be weak, and runs the latency seeds and the underrun search on the patched copy again. No RTL, constraint or layout
changed, so the release 1.3 layout and its sign-off (Runs, r30 and r31) stand.

The pick limit
==============

A start read of bank 0 follows a pick into a gearbox that holds no beat, or is a read-ahead whose gearbox ran dry. The
sprayer picks at most two cells a cycle, into empty slots, and a read-ahead that was not made in the cycle after a
pick was made in the cycle after the grant of the earlier cell's last read, whose beat the gearbox holds for at least
7 more cycles (PENISTONE-FTX formal models, section Picks). With PICKS = 2 the model allows at most two requests a cycle
of the first kind and keeps the wait of the second. The counterexample's requests, replayed with PICKS = 2 (bounded
check of depth 30, formal/read_bank_burst.sv with PICKS = 2), give no late read: two of the four start reads of its
cycle 16 are not made. The same replay with PICKS = 0 still fails at step 23, as run read_bank0_13_g8_burst of make
model expects, so the replay can fail.

Lemma changes
=============

Each failed induction step was read from its trace. The lemma held_reads_schedulable was weak in four ways, each
fixed by counting reads that the inputs can really request in time (PENISTONE-FTX formal models, section Proof by
induction):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Failed step (start state)
     - Change
   * - bank 0, eight gearboxes, k = 3 and 4: a later read's header and current reads through the crossing from two
       gearboxes with low floors, in two cycles
     - bank 0 counts current reads through the crossing in later cycles, one a cycle, from gearboxes not counted for
       a start read
   * - bank 1, eight gearboxes, k = 4: a gearbox with floor -6 made a start read due 1, ahead of two current reads
       due 2, one cycle before the floor reached -7
     - bank 1 counts a start read from the first cycle the rules allow it (floor f, cycle f + 1, due max(f + 7, s)),
       not only from a due of 0
   * - bank 0, seven gearboxes, k = 4: four later reads waiting one cycle for their headers, the pair not yet formed
     - a later read waiting c cycles can be one of the pair, due c + 4, and counts only from cycle c
   * - bank 0, seven gearboxes, k = 3: two current reads held while two start reads counted down past them
     - the pair can also be held for the most cycles that keep its due cycle within the cycles checked, before the
       first read counts down

Runs
====

Separate runs of sby (k-induction: base case with ABC's bmc3, induction step with Yices; each step run alone), up to
twelve side by side on the 15 cores. Times are wall-clock seconds. PICKS = 2 in every bank-0 row.

.. list-table::
   :header-rows: 1

   * - Lemma
     - Bank
     - Gearboxes
     - Run
     - Result
     - Time (s)
   * - pick limit added, lemma as before
     - 0
     - 8
     - step, k = 3, 4, 5
     - fails at each
     - 1,085; 2,174; 6,080
   * - pick limit added, lemma as before
     - 1
     - 8
     - step, k = 4
     - fails
     - 2,041
   * - pick limit added, lemma as before
     - 0 / 1
     - 7
     - step, k = 4
     - fails in both
     - 1,537 / 2,441
   * - as committed
     - 0
     - 6
     - base 6, step k = 3
     - proved
     - 698 + 658
   * - as committed (bank 1 run on the round before, the same in bank 1)
     - 1
     - 6
     - base 6, step k = 4
     - proved
     - 494 + 1,578
   * - as committed
     - 0 and 1
     - 7 and 8
     - base 5
     - passes in all four
     - 565 to 753
   * - as committed
     - 0
     - 7
     - step, k = 3, 4, 5
     - fails at each (k = 3 from a pair held while start reads count down past it; k = 4 and 5 from four or five
       headers in one cycle beside current reads through the crossing)
     - 1,211; 2,303; 2,425
   * - as committed
     - 1
     - 8
     - step, k = 4
     - fails, from a pair held while start reads count down past it
     - 8,081
   * - as committed
     - 0
     - 8
     - step, k = 5 and 6
     - k = 5 fails, from four later reads whose headers come in one or two cycles beside current reads through the
       crossing, as at seven gearboxes; k = 6 not ended when recorded
     - 8,958; over 5,000
   * - as committed
     - 1
     - 8
     - step, k = 5
     - not ended when recorded
     - over 10,500
   * - as committed
     - 1
     - 7
     - step, k = 4 and 5
     - not ended when recorded
     - over 8,000 and 3,500

A version of the lemma that also holds the pair first, which the failed steps from a held pair call for, made the
model so large that reading it at six gearboxes had not ended after 40 minutes, and it was stopped; it is not in the
model. The failed steps of bank 0 at seven gearboxes start from five cells whose first reads were granted within a few
cycles, with their later reads waiting while the bank grants read-ahead. That such a state is reachable was neither
shown nor excluded, so seven and eight gearboxes stay undecided and the pending row gearbox_underrun_proof stays, with
these figures. The base case of read_bank0_13_induction_margin3 now takes about 8 minutes to read the model and
timed out in make model, so it moved to the long runs (MODEL_LONG=1); run alone as a bounded check of depth 14 it
still fails at step 10, as it must. make model on the committed scripts then gave every one of its eleven runs its
expected result: the three Murphi passes and two expected counterexamples, PDR proofs of bank 0 at five gearboxes
(111 s) and bank 1 at four (6 s) under the 1.3 rank and of both at five under the 1.2 rank, the margin counterexample
and the burst counterexample with PICKS = 0.

Reruns on the patched copy
==========================

Release 1.3's record took the latency seeds and the underrun search from r28, on the same patches. Both ran again on
the patched copy of this commit's parent, whose RTL and patches are those of tag v1.3:

- make eco_underrun_search: 400 of 400 seeds of 100,000 cycles, 0 underruns; fewest words in hand at a current grant
  4 in the scheduler's count (5 with the word on the link); most headers taken in one cycle with the third read
  waiting 5. The same figures as r28.
- make eco_latency_seeds: 200 of 200 seeds passed; largest first-word latency in random traffic 20 cycles (bound 24),
  seed 53. The same figures as r28.

Front sign-off on this commit
=============================

make signoff_front (the sign-off command with lock, design, bench, mutants and coverage on release 1.2's
configuration) on commit 2865e7f: 5 of 5 parts passed in 1,540 s. Its mutant draw left survivors 12 and 24 (the
clock-gate enables stuck open, as in r17), 110 (the write-back busy term, argued in r17) and 27, new in this draw:
'!above_last[bank][link]' stuck at 1 in the read scheduler's bank grant, which changes the round-robin order among
reads of equal rank. No test or argument for 27 was written in this run; it is listed in the README as a weakness.
