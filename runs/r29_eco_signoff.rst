=========================================================
r29: whole sign-off of the release 1.3 ECO
=========================================================

The final patch (Runs, r27) with the corrected start-read rank (commit 2cb3d16) was built by make functional_eco on
the routed database of release 1.2 in build folder eco4. That database is the r25 build of commit e17204a, and the
stage stamps showed every 1.2 stage unchanged. The sign-off command then ran the ECO's configuration on it with
``-D eco=build/eco4 --record``. This was the machine's only whole sign-off run at the time. The 31 figures that it
wrote are the penistone_ftx_eco rows of runs/signoff.csv. This run is not make signoff from a clean checkout, and the
release bars have not been applied::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS penistone_ftx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks ran on the same layout, and make check_handoff ran on its hand-off views (build
eco4/handoff)::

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
   RESET XCHECK PASS: control outputs known after reset
   LEF CHECK PASS: 2069 pins, outline and obstructions agree with the GDS
   MODEL CHECK SS, TT, FF PASS; SDC CHECK func and shift at SS, TT, FF PASS
   pin table: doc/integration.rst agrees with build/eco4/handoff/penistone_ftx.lef

The floorplan check was not run on this layout, since it reads the placed layout of release 1.2, which the patch
keeps.

The patch
=========

The frozen check gave 1,307 cells added, 1,106 removed, 1 resized, none moved and 3,128 nets routed again, within
the goals of 1,500 and 3,700 (Runs, r27). The edits were 1,188 gates and 24 registers. The repair of the patch added
93 cells, and the patching stage added 2. 1,106 cells were swept. Ports, pins, pin order, outline and the clock tree
are those of release 1.2, apart from the 24 new sinks.

Mutants and coverage
====================

The draw caught 27 of 30 mutants over all modules (one more proved equivalent) and 19 of 20 in control logic (one
equivalent), against bars of 85% and 70%. Lines were 99.05% covered and branches 97.9%. The survivors are 12 and 24,
clock-gate enables stuck open, which Runs, r17 argues change no port. Survivor 26 is the round-robin term
'!above_last[bank][link]' stuck at 1 in the read scheduler. It is the tie-break of r17's mutant 1, but now in every
bank and position, and no test or argument covers it yet. Survivor 106 (control) is the east data register of bank 1
loading in every cycle. That register is read only while its tag says that data is there, so the mutant looks
equivalent at the ports, but this is not shown. Both new survivors stay open for tests.

The configuration of release 1.2 had its mutant check in make ci on commit 3258bff, with the testbench of main, which
holds the step written after the tag to kill the start-rank survivor of r25 (a wave of start reads on seven links
beside a starting cell). The draw was the same, and that mutant survived again: bit 3 of the constant rank of the start
reads inverted, so that they rank before every current read. The step killed the same change made as an RTL patch in
Verilator (Runs, r17), but not the sign-off command's mutated netlist. The step stays in the bench, and the miss is
listed. The other survivors of that draw were 12, 24, 110 and 27, the round-robin term of survivor 26 above.

Release 1.2 against the 1.3 ECO
===============================

Release 1.2 is run r25 (make signoff in a clean checkout, commit e17204a). The ECO is this run. Power at TT is the
sign-off command's. The idle ratio and the standard-cell power are the idle power check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r25)
     - 1.3 ECO (r29)
   * - worst first-word latency, read scheduler model (8 gearboxes)
     - above 24 cycles (counterexample)
     - 23 cycles, proved for start waves that begin up to 4 cycles before the measured pick
   * - worst first-word latency, bench: five / seven other links starting in the 4 cycles before
     - 26 / 34 cycles (the new bench on the 1.2 RTL)
     - 21 / 23 cycles
   * - worst first-word latency, random traffic, seeds 1 to 200
     - 20 cycles
     - 20 cycles (seed 53)
   * - underrun search, 400 seeds: fewest words at a current grant, in the scheduler's count
     - 4
     - 4, at most five headers in one cycle, no underrun
   * - setup, functional, SS / TT / FF
     - +61.3 / +184.6 / +233.5 ps
     - +61.5 / +172.7 / +223.1 ps
   * - hold, functional, SS / TT / FF
     - +22.2 / +12.2 / +2.0 ps
     - +22.2 / +14.1 / +1.9 ps
   * - setup, shift, SS
     - over 5.21 ns
     - 5.214 ns
   * - hold, shift, SS / TT / FF
     - +16.4 / +10.5 / +2.0 ps
     - +16.4 / +14.1 / +1.9 ps
   * - clk_core insertion and skew at SS; at FF
     - 319.5 / 39.4 ps; 212.4 / 33.1 ps
     - 319.5 / 39.4 ps; 212.5 / 33.2 ps
   * - clk_pp insertion at SS
     - 310.7 ps
     - 310.7 ps
   * - clock-pin slew at TT
     - 45.1 ps
     - 45.7 ps
   * - port skew at SS, clk_core / clk_pp
     - 20.9 / 22.4 ps
     - 20.9 / 22.4 ps
   * - power at TT
     - 73.97 mW
     - 74.02 mW
   * - idle ratio at SS (TT)
     - 16.4% (12.5%)
     - 16.6% (12.7%)
   * - static IR drop, VDD / VSS
     - 2.13% / 2.39%
     - 2.13% / 2.40%
   * - standard-cell area
     - 10,789.9 um2
     - 10,812.2 um2
   * - placed cells besides taps, fill and decap
     - 57,417
     - 57,618
   * - registers
     - 17,870
     - 17,894

Hold at FF keeps its margin of about 2 ps. The patch adds 22 um2 and 0.05 mW, and the goals of release 1.2 hold
(cell area at most 11,358 um2, power at most 75.0 mW, setup at SS at least +50 ps).

Not run: make signoff from a clean checkout for both configurations, the release bars on the ECO, and the tag. The
first clean run was stopped when the start-read rank was corrected. The configuration of release 1.2 was not run
again, because its sources are those of r25 apart from the testbench's step after the tag.
