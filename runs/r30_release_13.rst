=====================================================
r30: release 1.3, whole sign-off and the release bars
=====================================================

Release 1.3 was built by make signoff in a clean checkout of commit 76a6c59, with an empty build folder. The run
rebuilt release 1.2 from synthesis to its hand-off views, ran the sign-off command on release 1.2's configuration
with --record while the functional ECO was built on that database (synthesis of the patched copy, the patch stage,
the patching and finishing stages, and the ECO's hand-off views), then ran the ECO's configuration with --record and
the project's own checks on both layouts. It took 2 h 57 min (13:12 to 16:09 UTC) on 15 cores, with other jobs of at
most 3 cores beside it. make eco_check_handoff ran on the same build. The sign-off command then ran the ECO's
configuration once more with the release bars (run r31), comparing its figures with the record that r30 wrote.

::

   make signoff (r30)
   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penistone_ftx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off: 0 parts failed

The 1.2 layout came out identical to run r25's and the ECO identical to run r29's: the flow repeats with its thread
counts pinned, and the --record runs left runs/signoff.csv unchanged, every figure of both configurations equal to
the committed rows. The runs/signoff.csv of this release is therefore the committed file, which r30 wrote again.

Release run (r31), on the same build with the release bars, comparing with the runs/signoff.csv rows that r30
wrote::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 24 changes
   PASS  goals        8 of 8 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS penistone_ftx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 83 min (16:09 to 17:32 UTC), part of it beside a run of make ci. The sign-off command refuses --record
together with --release (a release compares figures with the record, which a run of its own writes), so the record
is that of r30.

Own checks, ECO layout::

   RESET XCHECK PASS: control outputs known after reset
   TRUNK REPORT PASS at SS in func mode: clk_core insertion 319.5 ps (limit 350), skew 39.4 ps (limit 80),
   clk_pp insertion 310.7 ps (limit 350)
   TRUNK REPORT PASS at FF in func mode: clk_core insertion 212.5 ps (limit 350), skew 33.2 ps (limit 80),
   clk_pp insertion 196.0 ps (limit 350)
   TRUNK REPORT PASS at SS in shift mode: clk_core insertion 320.3 ps, skew 39.4 ps, clk_pp insertion 311.4 ps
   TRUNK REPORT PASS at FF in shift mode: clk_core insertion 212.8 ps, skew 33.2 ps, clk_pp insertion 196.3 ps
   IDLE POWER PASS at SS: idle standard-cell power 3.690 mW is 16.6% of full load 22.176 mW (limit 18% at SS)
   SLVT SHARE PASS: 7.28% of standard cells (limit 35%)
   SCAN SHIFT PASS: 24 chains, 4119 bits checked over 916 scan clock edges
   UTILIZATION PASS: standard cells and taps 63.8% of the free rows (no ceiling given)
   CELL COUNT PASS: final holds 57618 standard cells, at most 58000

The floorplan check ran on release 1.2's placed layout, which the ECO keeps, and passed. Every own check also
passed on the 1.2 layout, with the figures of run r25.

Hand-off of the ECO (make eco_check_handoff on build/eco/handoff)::

   LEF CHECK PASS: 2069 pins, outline and obstructions agree with the GDS
   MODEL CHECK SS PASS, largest difference +0.85 ps (scan_out[15] late fall)
   MODEL CHECK TT PASS, largest difference +0.81 ps (scan_out[13] late fall)
   MODEL CHECK FF PASS, largest difference +0.58 ps (scan_out[16] late fall)
   SDC CHECK func and shift at SS, TT and FF PASS, largest port difference 0.184 ps (scan_in[7] hold fall, shift FF)
   pin table: doc/integration.rst agrees with build/eco/handoff/penistone_ftx.lef

Each comparison also failed on its doctored copy, as it must.

The patch
=========

.. list-table::
   :header-rows: 1

   * - Figure, sign-off frozen and goals checks
     - Goal
     - r30
   * - cells added
     - at most 1,500
     - 1,307
   * - cells removed
     -
     - 1,106
   * - cells resized
     -
     - 1
   * - cells moved
     -
     - 0
   * - nets routed again
     - at most 3,700
     - 3,128
   * - frozen: ports, pins, pin order, outline, clock tree
     - no change outside the excepted list
     - 0 changes each; the 24 new sinks (start_age registers) are the only exception
   * - setup at SS, functional
     - at least +50 ps
     - +61.5 ps
   * - cell area
     - at most 11,358 um2
     - 10,812 um2
   * - power at TT
     - at most 75.0 mW
     - 74.02 mW

The patch stage found 216 changed endpoints and added 1,188 gates and 24 registers, swept 1,106 dead cells, reused
431 nets of the layout and left no endpoint that differs from the patched RTL in its simulation check. Its repair
added 93 cells. The patch stage routed 1,708 nets again, and the frozen check counts 3,128 nets whose routes differ
from the 1.2 database once the patching stage's hold sessions have run. Every detailed route ended with 0
violations.

Mutants and coverage
====================

ECO configuration: 27 of 30 and 19 of 20 caught (90% and 95%). The survivors are 12 and 24 (clock-gate enables
stuck open, argued in Runs, r17), 26 ('!above_last' stuck at 1 in bank 1's grant of link 0 against link 1, the same
place as mutant 1 of release 1.1) and 106 (the east data register of bank 1 loading in every cycle). Lines 99.05%,
branches 97.9%.

Release 1.2's configuration: 26 of 30 and 18 of 20 caught. The start-rank mutant (bit 3 of link 0's rank constant)
survived again: the bench of this commit holds the start waves written after the 1.2 tag, which do not reach a
change of link 0 alone. The step that catches it was written after this run and is not in release 1.3 (Runs, r17).

Release 1.2 against release 1.3
===============================

Both columns are this run (r30), and equal runs r25 and r29. Power at TT is the sign-off command's. The idle ratio is
the idle power check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - worst first-word latency, read scheduler model (8 gearboxes, start waves up to 4 cycles before)
     - above 24 cycles (counterexample)
     - 23 cycles, proved
   * - worst first-word latency, bench: five / seven other links starting in the 4 cycles before
     - 26 / 34 cycles (the start waves on the 1.2 RTL, Runs, r28)
     - 21 / 23 cycles
   * - worst first-word latency, random traffic, bench run / seeds 1 to 200
     - 19 / 20 cycles
     - 19 / 20 cycles (seeds: Runs, r28)
   * - setup, functional, SS / TT / FF
     - +61.3 / +184.6 / +233.5 ps
     - +61.5 / +172.7 / +223.1 ps
   * - hold, functional, SS / TT / FF
     - +22.2 / +12.2 / +2.0 ps
     - +22.2 / +14.1 / +1.9 ps
   * - setup, shift, SS / TT / FF
     - +5,214.5 / +5,373.8 / +5,452.5 ps
     - +5,214.5 / +5,372.2 / +5,452.0 ps
   * - hold, shift, SS / TT / FF
     - +16.4 / +10.5 / +2.0 ps
     - +16.4 / +14.1 / +1.9 ps
   * - clk_core insertion / skew at SS; at FF
     - 319.5 / 39.4 ps; 212.4 / 33.1 ps
     - 319.5 / 39.4 ps; 212.5 / 33.2 ps
   * - clk_pp insertion at SS / FF
     - 310.7 / 196.0 ps
     - 310.7 / 196.0 ps
   * - clock-pin slew at TT
     - 45.1 ps
     - 45.7 ps
   * - power at TT
     - 73.97 mW
     - 74.02 mW
   * - idle ratio at SS
     - 16.4% (3.623 of 22.088 mW)
     - 16.6% (3.690 of 22.176 mW)
   * - static IR drop, VDD / VSS
     - 2.13% / 2.39%
     - 2.13% / 2.40%
   * - cell area
     - 10,789.9 um2
     - 10,812.2 um2
   * - placed cells besides taps, fill and decap
     - 57,417
     - 57,618
   * - registers
     - 17,870
     - 17,894

Not run in r30: the latency seeds and the underrun search on the patched copy (their figures are from Runs, r28, on the
same patches), and make handoff's comparisons for release 1.2 (release 1.2's hand-off is that of r25).
