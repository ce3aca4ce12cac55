=====================
r19: gearbox underrun
=====================

A cell's payload words must reach the link without a gap other than link<N>_ready low. The specification's underrun
count covered only reads requested at the four-beat limit, and a read requested late, after a previous read granted
close to its due cycle, rested on the gearbox's assertion no_underrun_in_cell alone. That assertion is gone in a
netlist.

Argument. The count is now written for every current read (PENISTONE-FTX specification, Pipeline and latency,
Underrun). A read is on time when granted with 4 or more words in hand, and its due cycle never moves earlier while
it waits. Reads are requested at the four-beat limit (due 8 cycles later), right after the gearbox's grant in the
other bank (due at least 4 cycles after that grant, which covers the late case), or at the header (the third read is
due 5 cycles after the take). A busy-window count over one bank then shows that a late read needs more than k
gearboxes with their first counted read due within k cycles. Grants in the other bank are one a cycle, which spreads
the reads that they release, and leaves at most k - 3. One-beat and two-beat cells have no current reads, read-ahead
never goes before a current read, and link<N>_ready low only moves due cycles later. One case is not closed: four or
more cells taken within three cycles while their third reads wait as read-ahead in bank 0, each due 5 cycles after
its take. The count allows it and the RTL has not been shown to exclude it.

Assertion. The testbench now holds every link from its ports in every run, on RTL and netlists alike:
no_pause_in_cell (tb/ftx_tb_bench.svh) follows link<N>_first and link<N>_last on the handshakes at the core clock's
edges (scan_clk in test mode) and fails when link<N>_valid is not 1 after a taken header and before a taken last word.
The one exclusion is the one that PENISTONE-FTX interface allows, a core reset, which abandons the cell in flight.
The cell is forgotten at the first edge that samples rst_core_n low. A link disable is not excluded, because the
gearbox still sends its current and slot cells. No bench run shifts scan, and the interface gives no rule for the
links while scan_en is high. The monitor's existing check (link<N> idle cycle inside a cell) stays as it was.

Failing demonstration. runs/r19_late_grant.patch makes a scratch copy of the RTL whose read scheduler holds back
gearbox 5's current reads until it has 3 words in hand or fewer. It also takes out the gearbox's own assertion, as a
netlist would. The workload and backpressure runs then fail (Verilator, seed 1):

::

   BENCH FAIL: 3368.5 ns cycle 3369: link5 idle cycle inside a cell
   BENCH FAIL: 3368.5 ns cycle 3369: link5_valid low inside a cell, after its header and before its last word
   BENCH FAIL: 3797.5 ns cycle 3798: link5_valid low inside a cell, after its header and before its last word

On the design the twelve runs pass with the assertion in place (Verilator, seed 1, built as sign-off builds the
bench). The sign-off command on commit 82c8ec2 with lock, design and bench only:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        18 of 18 items passed, 713 s
   SIGNOFF PARTIAL penistone_ftx (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Search. A harness around ftx_egress alone, outside the repository, drives two picks a cycle into empty slots with
cells of 1 to 8 beats. It holds each link at a chosen state (next read's bank, beats held, word) or at its last word
with two beats of the next cell granted, then starts them together or within four cycles of each other. It found
the underrun with a FIFO of three beats (68 of 300 seeds) and with plain round robin in place of fewest words first
(35 of 300), so it reaches the hard cases. On the design it found none:

.. list-table::
   :header-rows: 1

   * - Harness mode (100,000 cycles a seed)
     - Seeds
     - Underruns
     - Fewest words in hand at a current grant
     - Most takes in one cycle with the third read waiting
   * - links started together
     - 1,637 without figures, then 1,000
     - 0
     - 5
     - 4
   * - mixed, staggered start
     - 1,000
     - 0
     - 5
     - 4
   * - held at the last word with two beats granted
     - 1,200
     - 0
     - not measured
     - not measured
   * - random ready patterns
     - 400
     - 0
     - not measured
     - not measured

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - argument in the specification
     - reads requested at the four-beat limit
     - every current read, except four or more takes within three cycles with their third reads waiting
   * - check at the link ports in every run
     - monitor check, cleared on a misplaced last word
     - also no_pause_in_cell, a named assertion on the ports
   * - bench on the design, twelve runs
     - pass
     - pass
   * - sign-off, lock, design and bench
     - pass (release 1.1)
     - pass (82c8ec2), latency 20 cycles, workload 1.0 beat a cycle

Not covered. The open case above is not proved. A bounded model check of ftx_egress from reset with free picks
and link_ready (SymbiYosys, Yosys with its SystemVerilog front end, yices) passed 19 cycles and did not finish the 20th
within 3 minutes, so it covers only the start after reset and backs nothing in the count. No Murphi model was
written. The search harness is not in the repository, and its figures cannot be repeated from the checkout. The bench
was not run on a netlist here, and mutants were not run.
