=========================================================
r25: release 1.2, whole sign-off and the release bars
=========================================================

Release 1.2 was built by make signoff in a clean checkout of commit e17204a, with an empty build folder: every flow
stage from synthesis, the hand-off views, the sign-off command with --record (which wrote runs/signoff.csv) and the
project's own checks. The sign-off command then ran once more on the same build with the release bars (run r26),
comparing its figures with that record. make check_handoff ran on the same build.

::

   make signoff (r25)
   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: 0 misses
   RESET XCHECK PASS: control outputs known after reset
   TRUNK REPORT PASS at SS in func mode: clk_core insertion 319.5 ps (limit 350), skew 39.4 ps (limit 80),
   clk_pp insertion 310.7 ps (limit 350)
   TRUNK REPORT PASS at FF in func mode: clk_core insertion 212.4 ps (limit 350), skew 33.1 ps (limit 80),
   clk_pp insertion 196.0 ps (limit 350)
   TRUNK REPORT PASS at SS in shift mode: clk_core insertion 320.3 ps, skew 39.4 ps, clk_pp insertion 311.4 ps
   TRUNK REPORT PASS at FF in shift mode: clk_core insertion 212.7 ps, skew 33.1 ps, clk_pp insertion 196.3 ps
   IDLE POWER PASS at SS: idle standard-cell power 3.623 mW is 16.4% of full load 22.088 mW (limit 18% at SS)
   SLVT SHARE PASS: 6.49% of standard cells (limit 35%)
   SCAN SHIFT PASS: 24 chains, 3567 bits checked over 892 scan clock edges
   UTILIZATION PASS: standard cells and taps 63.6% of the free rows (no ceiling given)
   CELL COUNT PASS: final holds 57417 standard cells, at most 58000
   sign-off: 0 parts failed

The sign-off run took 4,688 s, most of it in power (4,155 s into the run) while other jobs shared the machine. Four
builds came before this one in the same way and stopped on the faults that Runs, r24 describes.

Release run (r26), on the same build with the release bars, comparing with the runs/signoff.csv that r25 wrote::

   PASS  record       31 of 31 items passed
   SIGNOFF PASS penistone_ftx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took about 3,370 s beside make check_handoff and make ci.

Hand-off: make check_handoff passed every comparison on the r25 build (abstract against the GDS, 2,069 pins; each
corner's timing model against the flat netlist, largest differences +0.84, +0.82 and +0.58 ps; both modes' hand-off
constraints at each corner against the block's own, largest port difference 0.183 ps), each on its doctored copies
too. Its last step, the pin tables of the integration notes, failed against the tables of release 1.1, since many pins
moved along their edges; the tables were generated again from the r25 abstract and then agreed with it.

Mutants and coverage
====================

The mutant check drew a new survivor in the read scheduler: bit 3 of the constant rank of the start reads, which
makes them rank before every current read. All 26 of 30 and 18 of 20 still clear the bars (86.7% and 90%). A test
that kills it (a wave of start reads on seven links beside a starting cell on link 0) was written after this run
and landed after the tag, outside the release; Runs, r17 gives it. Lines 99.0% and branches 98.3% were covered.

Release 1.1 against release 1.2
===============================

Release 1.1 is run r15 (layout of commit 77a97e4), release 1.2 run r25 (commit e17204a). Both are whole runs of make
signoff from nothing. Power at TT is the sign-off command's, on its workload, with each SRAM by its Liberty;
standard-cell power and the idle ratio are the idle power check's, SRAMs left out.

.. list-table:: Placed standard cells besides taps, fill and decap, by the class of work that added them
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
   * - synthesis netlist
     - 49,747
     - 49,761
   * - port buffers
     - 2,036
     - 2,039
   * - tie cells
     - 11
     - 11
   * - clock trunk and trees
     - 776
     - 775
   * - hold buffers
     - 1,870
     - 1,843
   * - design repair (slew, capacitance, fanout, length)
     - 1,591
     - 1,646
   * - timing repair (placement and setup)
     - 1,893
     - 1,342
   * - total
     - 57,924
     - 57,417

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1 (r15)
     - 1.2 (r25)
   * - standard-cell area
     - 10,819.1 um2
     - 10,789.9 um2
   * - power at TT, sign-off workload
     - 74.05 mW
     - 73.97 mW
   * - standard cells at full load, SS / TT
     - 22.094 / 26.148 mW
     - 22.088 / 26.079 mW
   * - idle ratio, SS / TT
     - 15.9% / 12.3%
     - 16.4% / 12.5%
   * - functional setup, SS / TT / FF
     - +57.7 / +164.0 / +222.1 ps
     - +61.3 / +184.6 / +233.5 ps
   * - functional hold, SS / TT / FF
     - +25.4 / +13.2 / +1.5 ps
     - +22.2 / +12.2 / +2.0 ps
   * - shift setup at SS; shift hold, SS / TT / FF
     - +5.21 ns; +16.7 / +13.2 / +1.5 ps
     - +5.21 ns; +16.4 / +10.5 / +2.0 ps
   * - clk_core insertion and skew, SS
     - 322.9 / 39.9 ps
     - 319.5 / 39.4 ps
   * - clk_core insertion and skew, FF
     - 216.2 / 37.4 ps
     - 212.4 / 33.1 ps
   * - clk_pp insertion, SS
     - 315.7 ps
     - 310.7 ps
   * - clock-pin slew at TT
     - 42.4 ps
     - 45.1 ps
   * - port registers from the mean arrival, SS, clk_core / clk_pp
     - 20.7 / 23.3 ps
     - 20.9 / 22.4 ps
   * - static IR drop, VDD / VSS
     - 2.12% / 2.38%
     - 2.13% / 2.39%
   * - SLVT share
     - 5.32%
     - 6.49%
   * - routed wire, vias
     - 683.6 mm, 716,245
     - 670.1 mm, 711,988
   * - first-word latency, bench
     - 20 cycles
     - 19 cycles (19 in random traffic)

.. list-table:: Throughput by mix, small_packets and workload runs (beats a cycle, seed 1)
   :header-rows: 1

   * - Mix
     - 1.1
     - 1.2
   * - mixed lengths of 33 bytes or more, eight links at 53 of 64 cycles
     - 1.0
     - 1.0
   * - 64 and 65 bytes, changing contexts, six links
     - 1.0
     - 1.0
   * - 32 bytes, two contexts in turn, six / eight links
     - 0.5525 / 0.5563
     - 0.5525 / 0.5563
   * - 16 bytes, two contexts in turn, six / eight links
     - 0.5563 / 0.5550
     - 0.5563 / 0.5550
   * - 32 bytes, a new context each, six / eight links
     - 0.4975 / 0.5012
     - 0.4975 / 0.5000
   * - 1 to 32 bytes, random, six / eight links
     - not measured
     - 0.5124 / 0.5144

The short-packet figures are those of the packer, which release 1.2 does not change. The two trial designs of runs r20
and r21, kept as patches, reached 1.0 for two contexts in turn and up to 0.625 for the random mix, and none passed
0.503 for a new context with every 32-byte packet (specification, section Throughput).

Not checked
===========

The keep-out at the SRAM pin columns routed this layout alone. The mutant test written after the run was not run
through the sign-off command's mutant check. make ci, the README's test command, passed in a fresh clone of commit f82508b (the same RTL, testbench and flow as
e17204a) through .ci/run with an empty HOME: 5 passed, 0 failed, in about 29 minutes at low priority beside the
release run.
