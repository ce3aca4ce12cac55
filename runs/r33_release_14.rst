======================================================================
r33: release 1.4, three RTL faults mended and the block laid out again
======================================================================

Release 1.3 had three faults in its RTL, each seen at the ports with inputs that the interface allows. Release 1.4
mends them in the sources, which also hold release 1.3's start-read rule (the patches of eco/ applied), and lays the
block out again with the same flow, outline and pin plan. The functional ECO of release 1.3 stays in the tree and runs
at the tag v1.3.

Faults and mends
================

First-word latency after power-up or a core reset. A gearbox kept its word cursor (cur_word, cur_beat) without reset
and formed its words in hand from it also while no cell was current. A cursor left at 1 to 3 by power-up, or by a core
reset that cut a cell inside a beat, made an idle gearbox report 29 to 31 words in hand, so the first read of its next
cell did not rank as a start read and waited behind every start read of the other links. The header of a link's first
cell then came 32 cycles after the packet's first beat, against the specification's 24, when the other links started a
wave of cells just before. The cursor is now reset. The other registers without reset were gone through for the same
kind of fault: each one that a decision reads is qualified by a valid or occupancy bit that is reset (slot_empty,
cur_active, fifo_count, read_active, the packer's stage valids, entry_valid, bus_req, reg_ack and others), and every
gated region sees the reset because its enable flop resets to one.

reg_ack across a core reset. The bridge released its request only once the core's acknowledge had crossed back. A
core reset between the acknowledge and the fall of reg_req cleared bus_ack, so reg_ack stayed high after reg_req fell
until the core had performed the access again after its init sweep (24 more clk_reg edges), and a write that software
had seen acknowledged was applied again. The bridge now drops its request as soon as it sees the acknowledge low
under an acknowledged request, which is inside the sweep, so the core does not perform the access again, and reg_ack
falls at the edge that samples reg_req low. The assertion request_held_until_answered allows this release, and a new
assertion, ack_falls_with_request, holds the port rule.

CREDIT_ERRORS. Returns at a count of 255 reached the register file as one event a cycle, with the rest in an 8-bit
backlog that saturated at 255. With two links returning at 255 in every cycle the backlog grew by one a cycle, and 800
returns counted 655. The sprayer now passes the number of such returns in each cycle (0 to 8), and the counter adds it,
saturating at 0xFFFFFFFF.

Tests
=====

Each case is a step of an existing testbench run and failed on the 1.3 RTL (commit 12b2b97) before the mend:

.. list-table::
   :header-rows: 1

   * - Step (run)
     - 1.3 RTL
     - 1.4 RTL
   * - first_cells_after_reset (reset_core): core reset cutting link 7's cell after 1, 2, 3, 5, 6 and 7 words, then
       the wave of seven cells and the measured packet
     - 32 cycles for each cut
     - 22 cycles
   * - the latency run's first wave after power-up, from random power-up states (make -f tools/sim.mk bench_powerup,
       seeds 1 to 10) and in the four-state simulator
     - 32 cycles on 11 of 12 seeds tried (22 on seed 2); 32 in the four-state simulator
     - passes on seeds 1 to 10, and in the four-state simulator
   * - ack_across_core_reset (reset_core)
     - reg_ack still high 24 clk_reg edges after reg_req fell
     - low from the edge that samples reg_req low; the following reads return the right values
   * - credit_return_stream (registers): 400 cycles of returns at 255 on links 1 and 2
     - CREDIT_ERRORS +655
     - +800

The register port monitor of the bench had read reg_req at the wrong edge when reg_ack fell, and failed a new request
raised in the cycle after the fall; it now reads the request at the edge where reg_ack fell.

Sign-off
========

make signoff ran in a clean checkout of commit 24448ee with an empty build folder, from 19:44 to 21:40 UTC (1 h 55
min) on 15 cores with the testbench work above beside it. It built the layout from synthesis to its hand-off views,
ran the sign-off command with --record, and ran the project's own checks beside it::

   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === check_floorplan FAILED
   sign-off: 1 parts failed

The layout equals that of a working build of the same sources made an hour before, whose sign-off timing check gave
the same setup and hold figures. The sign-off command's mutant draw left three survivors: 12 and 24 (clock-gate
enables stuck open, argued in r17) and 26, the read scheduler's round-robin term '!above_last[bank][link]' stuck at 1,
the same change as survivor 27 of the r32 draw, and 106 in control logic. In the command's mutated netlist, 26 is
bank 1's term for link 0 against link 1 (the mutant's select bit feeds the term of the bank-request vector that is
ANDed with next_bank), so argument A of r17 covers it: before bank 1's first grant after a reset no two bank 1
requests meet, since bank 0 grants one read a cycle, and after it link 0 is never above bank 1's pointer. 12, 24 and
106 rest on arguments B and C of r17. After the run a reset_core step that pairs link 0 with each other link after a
core reset was added (commit 197ca9e); it kills the same term in bank 0 for links 2 to 7 in a copy of the RTL with one
term stuck, and make signoff_front on it drew the same survivors.

Floorplan check. It failed on the placed layout with "chain 22: net _004287_ leads to 0 scan inputs" and "140 scan
flops in no chain". The net is the output of the first descriptor stage's valid flop, which placement repair had given
two buffers, one to the functional loads and one (load_slew7199) to the next scan input, u_rst_pp_sync.sync_stage2.
The check's trace followed a net without a scan input only through a single buffer. It now follows the one buffer
branch, up to four buffers deep, that reaches a scan input (commit 51deb49). On the same placed DEF it gives 0 misses,
24 chains and 17,884 scan flops; a copy of the DEF with that scan input cut from its net still gives both misses. The
whole make signoff was not run again with the mended check.

Own checks on the final layout::

   RESET XCHECK PASS: control outputs known after reset
   TRUNK REPORT PASS at SS in func mode: clk_core insertion 329.8 ps (limit 350), skew 46.3 ps (limit 80), clk_pp insertion 295.1 ps (limit 350)
   TRUNK REPORT PASS at FF in func mode: clk_core insertion 215.0 ps (limit 350), skew 34.4 ps (limit 80), clk_pp insertion 183.5 ps (limit 350)
   TRUNK REPORT PASS at SS in shift mode: clk_core insertion 330.4 ps (limit 350), skew 46.3 ps (limit 80), clk_pp insertion 296.1 ps (limit 350)
   TRUNK REPORT PASS at FF in shift mode: clk_core insertion 215.3 ps (limit 350), skew 34.4 ps (limit 80), clk_pp insertion 183.7 ps (limit 350)
   IDLE POWER PASS at SS: idle standard-cell power 3.604 mW is 16.2% of full load 22.269 mW (limit 18% at SS)
   SLVT SHARE PASS: 6.52% of standard cells (limit 35%)
   SCAN SHIFT PASS: 24 chains, 3572 bits checked over 893 scan clock edges
   UTILIZATION PASS: standard cells and taps 63.5% of the free rows (no ceiling given)
   CELL COUNT PASS: final holds 57019 standard cells, at most 58000

Hand-off comparisons, each run separately on the same build (make check_handoff stops at the first failing corner)::

   LEF CHECK PASS: 2069 pins, outline and obstructions agree with the GDS
   MODEL CHECK SS FAIL: 2 mismatches between penistone_ftx_SS.lib and the flat block
     mismatch: link2_ready hold rise: flat 193.49 ps, model 196.97 ps, difference +3.48 ps, allowed 2.00 ps
     mismatch: link2_ready hold fall: flat 185.90 ps, model 189.69 ps, difference +3.79 ps, allowed 2.00 ps
   MODEL CHECK TT FAIL: link2_ready hold fall: flat 154.92 ps, model 158.00 ps, difference +3.08 ps
   MODEL CHECK FF PASS: penistone_ftx_FF.lib agrees with the flat block
   SDC CHECK PASS in both modes at SS, TT and FF (largest port difference 0.074 ps)

The model's hold table at link2_ready, at zero slew on both pins, is 186.97 ps rise, which with the 10 ps uncertainty is
the model's 196.97 ps; the flat block's worst hold end from that port is gearbox 2's fifo_read_ptr[0] at 183.49 ps
without the uncertainty, and no end from the port comes within 3 ps of the model's figure. Why the model writer reads
the port 3.5 ps later was not found. The model is the pessimistic side for the top. The pin tables of the integration
notes were written again from the new abstract: pins keep their edges and layers and moved along them.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r30)
     - 1.4 (r33)
   * - cells at synthesis; final standard cells
     - 50,412; 57,618
     - 49,875; 57,019
   * - standard-cell area
     - 10,812.2 um2
     - 10,772.6 um2
   * - power at TT, sign-off workload
     - 74.02 mW
     - 73.97 mW
   * - idle ratio, SS / TT
     - 16.6% / 12.7%
     - 16.2% / 12.4%
   * - functional setup, SS / TT / FF
     - +61.5 / +172.7 / +223.1 ps
     - +54.8 / +164.2 / +220.2 ps
   * - functional hold, SS / TT / FF
     - +22.2 / +14.1 / +1.9 ps
     - +15.6 / +8.4 / +2.2 ps
   * - shift setup at SS; shift hold, SS / TT / FF
     - +5.21 ns; +16.4 / +14.1 / +1.9 ps
     - +5.00 ns; +15.6 / +8.4 / +2.2 ps
   * - clk_core insertion and skew, SS; FF
     - 319.5 / 39.4 ps; 212.5 / 33.2 ps
     - 329.8 / 46.3 ps; 215.0 / 34.4 ps
   * - clk_pp insertion, SS
     - 310.7 ps
     - 295.1 ps
   * - clock-pin slew at TT
     - 45.7 ps
     - 38.6 ps
   * - IR drop, VDD / VSS, TT
     - 2.13% / 2.40%
     - 2.12% / 2.39%
   * - SLVT share
     - 7.28%
     - 6.52%
   * - first-word latency: start waves of five and seven links; a link's first cell after power-up or a cutting core
       reset; seeds 1 to 200
     - 21 and 23; 32; 20 (seed 53)
     - 21 and 23; 22; 20 (seed 53)

Setup at SS is 6.7 ps lower than in release 1.3, whose layout was release 1.2's with the ECO's cells. Its worst path
runs from link5_ready through the port's hold delay cell to gearbox 5's cur_final_beat, which the flow's timer read
at +46.8 ps against its margin of 45.

Other runs on the release 1.4 sources: make latency_seeds passed on seeds 1 to 200 with 20 cycles at most (seed 53),
and make underrun_search passed on 400 seeds of 100,000 cycles with no underrun, 4 words in hand at the closest grant
and at most five headers taken in one cycle with the third read waiting, as in r28 and r32. The four-state simulator
ran the reset_core, registers and latency runs, which pass. After the release, make -f tools/sim.mk queue_depth on
commit 47696b1 passed all twelve runs at queue depths 16 and 32.

Release bars
============

The sign-off command then ran with --release on the same build, comparing its figures with the runs/signoff.csv rows
that the record run wrote. It took 96 min (21:45 to 23:21 UTC), beside the bench and mutant work of this record::

   PASS  goals        6 of 6 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS penistone_ftx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw held survivor 111 in control logic in place of 106, which it set aside by rule (argument B of r17).
