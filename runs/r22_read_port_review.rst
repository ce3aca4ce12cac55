===============================================
r22: tests for the review of the two-bank read
===============================================

A review of the two-bank read from the requirements and the specification alone, with a cycle model of the written
rules, found four faults and no high-severity one (PENISTONE-FTX design review, section Fourth review, DR-21 to
DR-24). The RTL was not changed. The specification's Data flow, Latency and Throughput text was corrected, and the
backpressure and latency runs were extended to cover DR-21 and DR-22.

Odd-beat cells and bank 0 (DR-21). Every cell starts in bank 0, so eight links draining a backlog of 3-beat cells
would need 1.23 reads of bank 0 a cycle, and the review's model drained such a backlog at 13/16 of line rate. The
backpressure run now stops every link with credit while 96-, 160- or 224-byte packets in changing contexts fill the
buffer, restarts all eight links together, and measures the words taken while the block holds at least two cells for
each link. The run fails below the floor (4B + 1) / (8 x ceil(B/2)), when the backlog ends within two cell times, or
when a cell of the backlog is not sent. The link monitor already fails any idle cycle inside a cell.

::

   drain of 3-beat cells: 21 cells in use at the restart, 0.9719 words a cycle a link over 40 cycles, 0.9500 on the slowest link, floor 0.8125
   drain of 5-beat cells: 28 cells in use at the restart, 0.9053 words a cycle a link over 66 cycles, 0.7273 on the slowest link, floor 0.8750
   drain of 7-beat cells: 28 cells in use at the restart, 0.9652 words a cycle a link over 61 cycles, 0.9508 on the slowest link, floor 0.9062

The RTL drains faster than the review's figures, which hold for a backlog that lasts. In the
block a stopped gearbox already holds four beats of its current and slot cells, and the reserves stop the input with
21 to 28 cells in use, so the first two cell times after the restart need few reads and the backlog is gone after
three or four cells a link. Bank 0 shows only with 5-beat cells, where two links wait 15 cycles between cells while the
other six stream. Seeds 1 to 3 give the same figures, since the case does not depend on the data.

Latency count (DR-22). The latency sweep now has followers of 33 and 64 bytes in the next context after bursts of
4,192 to 4,320 bytes, whose partial last cells hold 3 to 7 beats, on six and eight links (20 points).

.. list-table::
   :header-rows: 1

   * - Partial last cell
     - 33-byte follower (cycles)
     - 64-byte follower (cycles)
   * - 3 beats
     - 13
     - 14
   * - 4 beats
     - 13
     - 13
   * - 5 beats
     - 13
     - 13
   * - 6 beats
     - 16
     - 16
   * - 7 beats
     - 15
     - 15

Six and eight links gave the same figures. The run's worst first-word latency stays at 20 cycles, and the run grew from
10,887 to 14,957 cycles.

Release timing (DR-24). In the RTL a granted read drives the macro address combinationally and the macro takes it at
the edge that ends the grant cycle. The release is registered at that edge, the free list and its lowest free cell at
the next, the packer allocates in its merge cycle and registers the write, and the macro takes the write one edge
later. The first write of a released cell therefore comes three edges after its last read, and Data flow states this.
The assertions alloc_from_free, read_held_cell, write_held_cell and release_once do not forbid a read and a write of
one row by different owners at one edge. They only check that a read or write addresses a cell that is not free, and a
cell can be free in the map for a single cycle between its release and its reuse. A read by the old owner after reuse
passes all four. An assertion at the buffer ports comparing the read and write rows of each bank was not added, since
the RTL stays unchanged.

Checks seen to fail. A scheduler that granted first reads and read-ahead in bank 0 only every other cycle, built from a
copy of the RTL, failed the floor on all three lengths (0.4526, 0.4809 and 0.6446). A copy of the testbench with 20
packets in place of 120 failed the backlog-length check (14 cycles), and one that kept link 7 stopped with a shorter
drain limit failed the check that every cell of the backlog is sent.

Verification. All twelve runs passed with seed 1 in Verilator built at -O0. The sign-off command's lock, design and
bench checks then passed on commit c111b5e (bench 18 of 18 items, the twelve runs together 7.3 s of simulation, the
drain figures above unchanged, bench_first_word_latency_cycles 20). Mutants, coverage and every layout check were not
run.

Not checked. The Underrun paragraph and DR-23 are corrected separately. The 24-cycle bound for a short packet right
behind a partial last cell rests on the run and the review's model, not on a derivation. No random mixed traffic
surrounds the measured packets, and the drain case runs with every link always ready after the restart.
