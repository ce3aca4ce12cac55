=====================================================
r36: STATUS bits outside its fields, a testbench step
=====================================================

The register map (PENISTONE-FTX interface, section Registers) gives STATUS three fields, bit 0 init done, bits 13:8
free cells and bits 21:16 free queue entries, and says that bits outside the fields read 0. The testbench read STATUS
in every run but looked only at the three fields, so a fault that set one of the other 24 bits passed every run: the
register file's STATUS word with bit 14 at 1 (r36_status_bits.patch, one line of ftx_reg_file) passed the twelve runs
and CI at commit 379cb1d.

Test
====

Every STATUS read of the bench now goes through one task, read_status, which fails when any bit outside the three
fields (mask 0x003F3F01) is set. Each run reads STATUS at rest after reset, and backpressure, fill_buffer,
fill_every_cell and drain_backlog read it under load with cells held. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - make -f tools/sim.mk bench (Verilator, twelve runs)
     - the RTL of 379cb1d with this bench
     - all twelve pass
   * - the same, on a scratch copy with r36_status_bits.patch applied
     - STATUS bit 14 at 1
     - all twelve fail, each only on this check (2 failures in most runs, 4 in reset_core and registers, 10 in
       backpressure), for example "after reset: STATUS reads 0x00106001, bits 0x00004000 set outside its fields"
   * - make signoff_front (the sign-off command's lock, design, bench, mutants and coverage parts)
     - the RTL of 379cb1d with this bench
     - lock, design, bench (18 of 18 items), mutants (2 of 2; survivors 12, 24, 26 and 111, as in r35) and coverage
       (3 of 3) passed; the run's verdict is SIGNOFF PARTIAL, since the layout parts were not run

The check covers every bit outside the fields (bits 7:1, 15:14 and 31:22). Two more one-line faults of the same word
were run on scratch copies in the registers and workload runs only: bit 1 at 1 ("STATUS reads 0x00102003, bits
0x00000002 set outside its fields") and bit 31 at 1 (0x80102001, bits 0x80000000); both runs fail on each. The other
bits were not run.

make ci through .ci/run with an empty HOME, in a fresh clone of commit b5fee90 (this bench and record): 5 passed, 0
failed.
