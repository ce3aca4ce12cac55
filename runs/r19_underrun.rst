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
never goes before a current read, and link<N>_ready low only moves due cycles later. The case of four or more
cells taken within three cycles while their third reads wait in bank 0 is then closed by the grants that bank 0 must
give other gearboxes in the three cycles before the window, except for five or six such cells taken in the same
cycle with the late read due 5 cycles (modulo 8) after the window opens. That case is not proved.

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

Search. tests/underrun_search_tb.sv drives ftx_egress alone with up to two picks a cycle into empty slots, cells of
1 to 8 beats, and one of five link patterns chosen by the seed: random ready, periodic stops, links held at a chosen
read state and started together, the same started within four cycles of each other, and links held at their last
word with exactly two beats of the next cell granted. It fails on any cycle inside a cell without link<N>_valid, on
an RTL assertion, and on a seed that sent no cell. ``make underrun_search`` builds it with Verilator and runs 400
seeds of 100,000 cycles, four at a time (1 min 9 s here).

::

   underrun search: 400 of 400 seeds reported, 100000 cycles each, 0 underruns
   fewest words in hand at a current grant: 4
   most headers taken in one cycle with the third read waiting: 5
   underrun search passed

The last pattern takes five headers with their third reads waiting in one cycle (7 of its 80 seeds) and grants a
current read with exactly 4 words in hand, on its due cycle (its fewest in every one of those seeds is 4 or 5). The
other patterns give at most four such headers and no fewer than 5 words. The earlier harness outside the repository
had found at most four and 5.

A scratch copy of the gearbox with a FIFO of three beats, and without no_underrun_in_cell so that the harness's own
port check is the one that fires, makes the target fail (``UNDERRUN_RTL`` naming the copy, 40 seeds):

::

   UNDERRUN link 5 cycle 2730
   underrun search: 40 of 40 seeds reported, 100000 cycles each, 1169 underruns
   fewest words in hand at a current grant: 1
   underrun search FAILED: 16 seeds failed, 0 gave no result

With the assertion left in, the same copy stops 16 of 40 seeds on no_underrun_in_cell, which the target also counts
as failures.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - argument in the specification
     - reads requested at the four-beat limit
     - every current read, except five or six takes in one cycle with their third reads waiting
   * - check at the link ports in every run
     - monitor check, cleared on a misplaced last word
     - also no_pause_in_cell, a named assertion on the ports
   * - bench on the design, twelve runs
     - pass
     - pass
   * - sign-off, lock, design and bench
     - pass (release 1.1)
     - pass (82c8ec2), latency 20 cycles, workload 1.0 beat a cycle

Not covered. The remaining case above is not proved, and the search shows that it is reached with no margin.
A bounded model check of ftx_egress from reset with free picks and link_ready (SymbiYosys, Yosys with its
SystemVerilog front end, yices) passed 19 cycles and did not finish the 20th within 3 minutes, so it covers only the
start after reset and backs nothing in the count. No Murphi model was written. The bench was not run on a netlist
here, and mutants were not run.
