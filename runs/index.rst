====
Runs
====

Each row is one run of the flow that decided something. Slack figures are at the SS corner in functional mode with 5% OCV, 10% on the SRAMs and the locked uncertainty. Before the clock tree they use ideal clocks and placement parasitics. Hold is reported only after the tree. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Queue depth
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - clk_pp WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis, placement
     - 24
     - +66.3
     - 0
     - +210.2
     - not run
     - not run
     - not run
     - 17,462
     - r01_trial_netlist.rst
   * - r02
     - synthesis
     - 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,230
     - r01_trial_netlist.rst
   * - r03
     - synthesis with leaf gates, placement
     - 16
     - +57.6
     - 0
     - +230.0
     - not run
     - not run
     - not run
     - 13,692 (synthesis)
     - r03_leaf_clock_gates.rst
   * - r04
     - GDS, whole sign-off stopped after timing
     - 16
     - +50.4 (flow), met (sign-off)
     - 0
     - met
     - -2.5 (flow, FF); met at every corner (sign-off)
     - 0
     - 0 (767 before the pin column fix)
     - not recorded
     - r04_first_full_pass.rst
   * - r05
     - GDS, whole sign-off
     - 16
     - +68.0 (flow), met (sign-off)
     - 0
     - met
     - +3.4 (flow); -9.7 in shift mode at FF (sign-off)
     - 0
     - 0
     - 16,397
     - r05_signoff.rst
   * - r06
     - ECO on the routed layout, GDS, sign-off slack and electrical
     - 16
     - +23.7 (flow), met (sign-off)
     - 0
     - met
     - +11.9 in shift mode at FF (flow); met at every corner in both modes (sign-off)
     - 0
     - 0 router markers
     - not measured
     - r06_eco.rst
   * - r07
     - GDS, sign-off slack, clocks and electrical (commit 9421dcd)
     - 16
     - +36.4 (flow), +43.0 (sign-off)
     - 0
     - met
     - +1.0 in functional mode at FF (sign-off)
     - 0
     - 0
     - not recorded
     - r07_clocks.rst
   * - r08
     - patching stage and cell classes on the r07 and r11 layouts
     - 16
     - +64.2 before and after the patching stage (flow)
     - 0
     - met
     - +2.7 in shift mode at FF (flow)
     - 0
     - 0
     - see r11
     - r08_hold_and_cells.rst
   * - r09
     - testbench, two reads a cycle (commit 18ef97e)
     - 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,033 (synthesis)
     - r09_latency.rst
   * - r10
     - testbench, short-packet mixes
     - 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r10_short_packets.rst
   * - r11
     - GDS with two reads a cycle and the idle gates (commit d96c009), own checks
     - 16
     - +64.2 (flow)
     - 0
     - +123.3 (flow)
     - +2.7 at FF (flow)
     - 0
     - 0
     - 17,820 (11,359 cells, 6,461 SRAM)
     - r11_idle_power.rst
   * - r12
     - whole sign-off from an empty build folder (make signoff), commit 394bc25
     - 16
     - +84.7 (sign-off)
     - 0
     - met
     - +2.5 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,820 (11,359 cells, 6,461 SRAM)
     - r12_signoff.rst
   * - r13
     - sign-off with the release bars on the r12 build
     - 16
     - +84.7 (sign-off)
     - 0
     - met
     - +2.5 at FF (sign-off)
     - 0
     - 0
     - 17,820
     - r13_release.rst
   * - r14
     - GDS, the layouts of the area recovery (A to Q in its record), each in a build folder of its own; sign-off
       slack and electrical on four of them
     - 16
     - +45.9 (flow, Q)
     - 0
     - met (Q)
     - +3.9 at FF (flow, Q)
     - 0
     - 0 (Q; three layouts left markers)
     - 17,280 (10,819 cells, 6,461 SRAM; Q)
     - r14_area_recovery.rst
   * - r15
     - release 1.1, whole sign-off from an empty build folder in a clean checkout (make signoff), commit 77a97e4
     - 16
     - +57.7 (sign-off)
     - 0
     - met
     - +1.5 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,280 (10,819 cells, 6,461 SRAM)
     - r15_signoff.rst
   * - r16
     - sign-off with the release bars on the r15 build
     - 16
     - +57.7 (sign-off)
     - 0
     - met
     - +1.5 at FF (sign-off)
     - 0
     - 0
     - 17,280
     - r16_release.rst
   * - r20
     - trial RTL with per-context state registers (short packets), synthesis and placement
     - 16
     - +66.4 (ideal clocks)
     - 0
     - +238.8
     - not run
     - not run
     - not run
     - 19,847 (placed design)
     - r20_attempt_state_registers.rst
   * - r21
     - trial RTL with a context cache that holds one-beat cells (short packets), synthesis and placement
     - 16
     - +23.4 (ideal clocks)
     - 0
     - +221.7
     - not run
     - not run
     - not run
     - 15,597 (synthesis cell area)
     - r21_attempt_beat_cache.rst
   * - r24
     - release 1.2 RTL, four builds of make signoff stopped by the flow: clk_pp port buffer made a delay cell, 61
       markers at the SRAM pin columns, slew at SS after the patching stage (twice)
     - 16
     - +54.3 (route, flow)
     - 0
     - met
     - +3.4 at FF (eco, flow)
     - 0
     - 61, then 0 with the pin-column keep-out
     - not measured
     - r24_layout_1_2.rst
   * - r25
     - release 1.2, whole sign-off from an empty build folder in a clean checkout (make signoff), commit e17204a
     - 16
     - +61.3 (sign-off)
     - 0
     - met
     - +2.0 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,250 (10,790 cells, 6,461 SRAM)
     - r25_release.rst
   * - r26
     - sign-off with the release bars on the r25 build
     - 16
     - +61.3 (sign-off)
     - 0
     - met
     - +2.0 at FF (sign-off)
     - 0
     - 0
     - 17,250
     - r25_release.rst
   * - r27
     - functional ECO of release 1.3 on the r25 layout, first patch: sign-off failed equivalence (3 registers) and
       the frozen clock tree (one clock gate moved)
     - 16
     - +47.5 (flow); met (sign-off)
     - 0
     - met
     - +3.5 at FF (flow)
     - 880 tracks with the cells at their centres; cleared with them spread
     - 0
     - not recorded
     - r27_functional_eco.rst
   * - r27
     - functional ECO, final patch (build eco3, commit ababbb1): equivalence and frozen pass
     - 16
     - +49.0 (flow)
     - 0
     - met
     - +3.3 at FF (flow)
     - 19, cleared
     - 0
     - not recorded; see r29
     - r27_functional_eco.rst
   * - r29
     - release 1.3 ECO with the corrected start-read rank (build eco4, commit 2cb3d16), whole sign-off of the ECO
       configuration with --record: SIGNOFF PASS, every own check and make check_handoff passed
     - 16
     - +61.5 (sign-off)
     - 0
     - met
     - +1.9 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,273 (10,812 cells, 6,461 SRAM)
     - r29_eco_signoff.rst
   * - r30
     - release 1.3, make signoff in a clean checkout of commit 76a6c59: release 1.2 and its ECO from an empty build,
       SIGNOFF PASS for both configurations, every own check passed on both layouts
     - 16
     - +61.5 (sign-off, ECO); +61.3 (1.2)
     - 0
     - met
     - +1.9 at FF (sign-off, ECO, both modes); +2.0 (1.2)
     - 0
     - 0
     - 17,273 (10,812 cells, 6,461 SRAM)
     - r30_release_13.rst
   * - r33
     - release 1.4, make signoff in a clean checkout of commit 24448ee: a new layout of the sources with release 1.3's
       start-read rule and three RTL mends; SIGNOFF PASS, seven of eight own checks (the floorplan check's chain trace
       failed and was mended after the run), two of three timing models off the flat block by up to 3.79 ps at
       link2_ready hold; then the release bars on the same build, SIGNOFF PASS with record 33 of 33
     - 16
     - +54.8 (sign-off); +46.8 (flow)
     - 0
     - met
     - +2.2 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,234 (10,773 cells, 6,461 SRAM)
     - r33_release_14.rst
   * - r31
     - sign-off of the ECO configuration with the release bars on the r30 build
     - 16
     - +61.5 (sign-off)
     - 0
     - met
     - +1.9 at FF (sign-off)
     - 0
     - 0
     - 17,273
     - r30_release_13.rst
   * - r35
     - release 1.5, make signoff SIGNOFF_FLAGS=--release in a clean checkout of commit 179eddc: the patching stage
       repairs hold at FF to 10 ps and runs a third round at FF; SIGNOFF PASS with the release bars (29 passed, record 33 of 33), every own check passed; the three
       timing models off the flat block at link2_ready hold by up to 5.70 ps (link3_ready 5.15 ps); then a record
       run on the same build, SIGNOFF PASS (28 passed)
     - 16
     - +59.8 (sign-off); +52.1 (flow)
     - 0
     - met
     - +6.4 at FF (sign-off, both modes)
     - 0
     - 0
     - 17,256 (10,795 cells, 6,461 SRAM)
     - r35_release_15.rst

Runs of the testbench, the own checks and the reviews, which do not build a layout:

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
     - Record
   * - r17
     - tests for the six mutants that survived release 1.1, and the sign-off mutant check on them; start ties for the
       start-rank survivor of release 1.2, and the mutant checks of release 1.2 and the ECO; the last-cell case at
       queue depths 16 and 32
     - mutants 11 and 108 caught; 1, 12, 24 and 110 argued to change no port; 27 of 30 and 18 of 20; start-rank
       mutant caught (27 of 30 and 18 of 20), ECO 27 of 30 and 19 of 20 with 26 and 106 argued to change no port;
       twelve runs pass at depths 16 and 32
     - r17_mutants.rst
   * - r18
     - latency run with random traffic on the other links, seeds 1 to 200 (make latency_seeds)
     - 27 cycles against 24 on the release 1.1 scheduler; 20 with start reads ranked
     - r18_latency_random.rst
   * - r19
     - underrun argument, the bench's no-pause check on every link, make underrun_search (400 seeds)
     - no underrun; 4 words in hand at the closest grant; one case of the count left open
     - r19_underrun.rst
   * - r22
     - review of the two-bank read; drains of 3-, 5- and 7-beat backlogs; short followers after partial cells
     - drains 0.972, 0.905 and 0.965 words a cycle a link against floors of 0.813, 0.875 and 0.906; latency 16
     - r22_read_port_review.rst
   * - r23
     - make buffer_owner_check, a bound check of cell-buffer read ownership over the twelve runs
     - 46,114 reads, 0 faults; a copy that releases one edge early fails every run
     - r23_buffer_owner.rst
   * - r28
     - review, read scheduler and read bank models, latency start waves, latency seeds and underrun search on the
       start-read rule of release 1.3
     - 24 cycles at most in the bench (22 and 24 with five and seven links starting, 20 over 200 random seeds); 23
       proved in the model within its window; no underrun proved up to five gearboxes, eight undecided
     - r28_start_read_due.rst
   * - r32
     - the read bank model with the sprayer's pick limit and a sharper lemma; make eco_underrun_search and make
       eco_latency_seeds on the patched copy again
     - the model's late read at eight gearboxes needs four picks in a cycle and is not one of the design; six
       gearboxes proved in both banks with the pick limit; seven and eight not decided; underrun search and latency seeds as in r28
     - r32_underrun_picks.rst
   * - r34
     - the hand-off timing models at link2_ready on the r33 views, with a probe that scales chosen nets' resistances
       in a copy of the parasitics (make model_probe)
     - the model writer and the timer part on the clock tree behind link 2's region gate: without that tree's
       resistance the SS and TT models pass (largest differences 1.62 and 1.18 ps), with it they fail as in r33; on
       the r35 layout this does not hold
     - r34_handoff_model.rst
   * - r35
     - the hand-off models of release 1.5 against the flat block; make model_probe with no wire resistance, and make
       model_session, which writes the model in the timer's own session, with ideal clocks, without derates, case
       analysis or reference pin, and with cells of the path resized
     - the writer and the timer differ in one session by 4 to 6.5 ps at the hold ends of gearboxes 2 and 3's
       word-cursor flops, in every case tried but without parasitics; cause not found
     - r35_release_15.rst
   * - r36
     - the bench's STATUS reads with a check of the 24 bits outside its fields, on the sources and on scratch copies
       with STATUS bit 14, 1 or 31 at 1; make signoff_front
     - the twelve runs pass on the sources; bit 14 fails all twelve, bits 1 and 31 fail the two runs tried;
       the front sign-off parts pass (bench 18 of 18, mutants 2 of 2 with survivors 12, 24, 26 and 111)
     - r36_status_bits.rst
