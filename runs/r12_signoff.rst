======================================
r12: whole sign-off from a clean build
======================================

make signoff emptied build/flow and build/handoff, built every stage again from the committed files of commit
394bc25 (the layout inputs of 7e25613, and the record flag of make signoff), wrote the hand-off views, ran the sign-off
command once with the machine to itself, and then the project's own checks on the final layout.

::

   PASS  lock, placement, size, structure, design, grid, crossings, equiv, lvs, parasitics, electrical, slack,
         corners, macros, bench, rtl, routing, coverage, drc, gatesim, mutants, power, ir, exceptions, clocks,
         constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record (26 figures written to runs/signoff.csv)
   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: floorplan and scan, four-state reset, trunk in both modes at SS and FF, idle power at SS,
SLVT share, scan shift through all 24 chains, utilization. make signoff itself printed "1 parts failed", because it
compared the verdict line with the bare words SIGNOFF PASS while the command now adds the counts; commit ace8836
tests the line's start instead, which passes on this run's log and fails on a PARTIAL or FAIL line. The whole run
was not repeated for that fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +84.7 ps
     - +182.9 ps
     - +229.6 ps
   * - hold, functional mode
     - +17.1 ps
     - +9.6 ps
     - +2.5 ps
   * - setup, shift mode
     - +5,180.9 ps
     - +5,331.2 ps
     - +5,417.0 ps
   * - hold, shift mode
     - +17.1 ps
     - +9.6 ps
     - +2.5 ps

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r12
   * - clk_core insertion and skew at SS, functional (trunk report, extracted)
     - 350 ps, 80 ps
     - 321.7 ps, 39.3 ps (FF 212.1 ps, 33.7 ps)
   * - the same in shift mode
     - 350 ps, 80 ps
     - 321.6 ps, 39.3 ps (FF 211.8 ps, 33.7 ps)
   * - clk_pp insertion at SS
     - 350 ps
     - 300.3 ps (shift 301.2 ps)
   * - clock-pin slew at TT
     - 60 ps
     - 42.7 ps
   * - port registers from the mean at SS
     - 50 ps (clk_core), 45.5 ps (clk_pp)
     - 17.7 ps, 22.0 ps
   * - static IR drop at TT
     - 3%
     - 2.13% VDD, 2.39% VSS
   * - idle power ratio
     - 18% at SS
     - 16.1% at SS, 12.2% at TT
   * - SLVT share
     - 35%
     - 5.52%
   * - first-word latency, throughput
     - 24 cycles, 1.0 beat a cycle
     - 20 cycles, 1.0
   * - die area
     - 27,320 um2
     - 27,317 um2
   * - cells
     - about 50,000 placed (estimate)
     - 50,053 at synthesis, 64,840 in the final layout besides taps and fill

The cells by class in the final layout: 49,775 from the synthesis netlist, 2,050 port buffers, 547 tie cells, 808
clock trunk and tree cells, 7,372 hold buffers, 483 design-repair and 3,805 timing-repair buffers. The patching stage
added one hold buffer, for the one shift-mode end that missed on the extracted routes (-5.1 ps), and left functional
setup at +64.2 ps by the flow's own extraction. The functional hold figure at FF, +2.5 ps, is the smallest margin of
the run; the flow's own figure was +2.7 ps.

The hand-off views were compared with the block after the run (make check_handoff): the abstract agrees with the
GDS (2,067 signal pins within 1 nm, outline, straps and obstructions), and each corner's timing model agrees with the
flat block on 8,064 figures, largest difference +0.80 ps (SS), +0.82 ps (TT), +0.64 ps (FF). The pin tables of the
integration notes were generated again from this run's abstract.
