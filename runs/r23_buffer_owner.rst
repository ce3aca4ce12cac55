==================================
r23: owner of a cell buffer read
==================================

A released cell can be taken again and written by its next owner while the old owner's last read is still close.
The specification's Data flow puts the last read at the macros at the edge that ends its grant cycle, and the next
owner's first write three edges later. The cell buffer's assertions (alloc_from_free, read_held_cell, write_held_cell
and release_once) check only that a read or write addresses a cell that is not free, so nothing tied a read to the
cell's current owner (PENISTONE-FTX design review, section Fourth review, DR-24). The RTL and the sign-off bench stay
as they are, and the new check is bound into the design from outside.

Check. tests/buffer_owner_check.sv is bound into ftx_cell_buffer and follows its ports. It keeps, for each cell,
whether it is held, the edge of its allocation and release, the beats written and read since the allocation, and the
edge of its last read. The read ports are sampled at each edge of the core clock and the write port at each edge of
the packer's gated clock, and the edge is judged at the falling edge that follows. An edge fails on:

- a read at the edge where the free list takes its cell back, or later and before the next allocation,
- a read of a cell never allocated, of a beat that its owner has not yet written, or of a beat that its owner has
  already read,
- a read and a write of one row of a bank at one edge,
- a write, release or drop of a cell that is not held, a release before every written beat is read, a drop after a
  read,
- an allocation of a held cell, or of a cell at the edge of its release.

A read by the old owner after the new owner's write of the same beat looks like the new owner's read at the ports.
The new owner's own read of that beat then fails as a second read, or its drop fails as a drop after a read.

``make buffer_owner_check`` first runs the check alone (tests/buffer_owner_check_tb.sv) on one clean sequence and one
bad sequence for each rule, and fails unless every bad sequence raises its own message and the clean one none. It then
builds the bench with Verilator as sign-off does (the design's RTL and bench files, the macro models of the sign-off
setup, the kit's cell models for the clock gates, C++ at -O0) with the check bound in, and runs the twelve bench runs,
seed 1, four at a time. A run fails on a non-zero exit, a last verdict other than BENCH PASS, any error message, or a
missing or non-zero fault count. The target also fails when no read was checked or no cell was taken again within 4
edges of its last read. ``OWNER_RTL`` can name a patched copy of rtl/. The target is not part of CI. It took 2 min 1 s
here, most of it the build.

Design. All twelve runs pass:

::

   OWNER CHECK SELF TEST PASS: 13 cases
   owner check: 12 runs, 46114 reads, 46183 writes, 12983 allocations, 12963 releases, 16 drops, 0 faults
   owner check: 6523 cells allocated again within 4 edges of their last read; edges from the last read to the next allocation 2, to the next owner's first write 3 (fewest)
   buffer owner check passed: 12 runs

Every run reaches the fewest margins of Data flow (allocation 2 edges and first write 3 edges after the last read).
The close case occurs in each run, from 18 cells in gaps to 4,273 in small_packets, where one-beat cells are taken
again straight after their only read.

Failing demonstration. runs/r23_owner_early.patch, applied to a scratch copy of rtl/, drives the read scheduler's
release straight from the final grant, so the free list takes a cell back at the edge of its last read, one edge
earlier than the design. With the check bound in, every run stops at its first release:

::

   [3324000] %Error: buffer_owner_check.sv:112: Assertion failed in penistone_ftx_tb.dut.u_cell_buffer.u_owner_check.fault: owner check: edge 3324 at 3323.500 ns: bank 1 reads cell 0 beat 7 at the edge where the free list takes the cell back
   buffer owner check FAILED: 12 of 12 runs

The same build, run on with the error limit raised, ends every run with BENCH PASS and no other error. The bench and
the RTL assertions therefore pass this copy, while the owner check flags every one of its 12,963 releases over the
twelve runs. The fewest margins drop to 1 and 2 edges. The self test is the failing input for the other rules (one
line each in the target's self_test.log).

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - check tying a read to its cell's owner
     - none, the four RTL assertions only
     - make buffer_owner_check, twelve runs
   * - design, seed 1
     - four RTL assertions hold
     - 46,114 reads checked, no fault, fewest margins 2 and 3 edges
   * - release one edge early (scratch copy)
     - bench and RTL assertions pass
     - fails in all twelve runs
   * - DR-24
     - open
     - covered outside CI

Not covered. The check runs on the RTL in Verilator with seed 1 only, and only when the target is run. It is not in
CI, the sign-off bench or a netlist run, since the RTL has no assertion of its own on the rows. A stale read in the
last cycles of a run, with no later read, release or drop of that beat, would not be seen. Read data is not compared
here (the bench's model compares every cell's bytes), and a same-row read and write would not show in the data,
because the macro model returns the old word. A patch that delays the read address by a register was not run. The
specification was left unchanged, since Data flow already gives both margins. The sign-off command's lock and design
checks passed on commit 856f17c. Its bench, mutants and layout checks were not run, since the change touches neither
the RTL, the bench nor design.json.
