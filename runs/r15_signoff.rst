=============================================
r15: release 1.1, whole sign-off from nothing
=============================================

make signoff ran in a clean checkout of commit 77a97e4 with an empty build folder. It built every stage again, wrote
the hand-off views, ran the sign-off command once with the machine to itself (about 70 minutes, most of it in the
single-threaded audit of the functional constraints at SS), and then the project's own checks on the final layout.
The layout is that of run Q of r14, cell for cell (57,924 placed cells).

::

   PASS  lock, placement, size, structure, grid, design, lvs, electrical, parasitics, slack, corners, crossings,
         rtl, equiv, routing, coverage, bench, macros, gatesim, power, drc, ir, mutants, clocks, sdc, constrained,
         exceptions, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (the figures written to runs/signoff.csv)
   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, check_cells among them for the first time (57,924 placed cells, at most 58,000; on the
release 1.0 layout the same check reports 64,840 and fails). The goals of the project's configuration passed: cell
area 10,819.1 um2 (below 11,358), power 74.05 mW (below 75.0), setup at SS +57.7 ps (at least +50).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +57.7 ps
     - +164.0 ps
     - +222.1 ps
   * - hold, functional mode
     - +25.4 ps
     - +13.2 ps
     - +1.5 ps
   * - setup, shift mode
     - +5,210.4 ps
     - +5,359.7 ps
     - +5,435.6 ps
   * - hold, shift mode
     - +16.7 ps
     - +13.2 ps
     - +1.5 ps
   * - port registers from the mean arrival, clk_core
     - 20.7 ps
     - 17.5 ps
     - 16.7 ps
   * - port registers from the mean arrival, clk_pp
     - 23.3 ps
     - 16.5 ps
     - 13.4 ps

::

   TRUNK REPORT PASS at SS in func mode: clk_core insertion 322.9 ps (limit 350), skew 39.9 ps (limit 80), clk_pp insertion 315.7 ps (limit 350)
   TRUNK REPORT PASS at FF in func mode: clk_core insertion 216.2 ps (limit 350), skew 37.4 ps (limit 80), clk_pp insertion 197.3 ps (limit 350)
   TRUNK REPORT PASS at SS in shift mode: clk_core insertion 325.0 ps (limit 350), skew 39.9 ps (limit 80), clk_pp insertion 317.2 ps (limit 350)
   TRUNK REPORT PASS at FF in shift mode: clk_core insertion 217.1 ps (limit 350), skew 37.4 ps (limit 80), clk_pp insertion 198.0 ps (limit 350)
   IDLE POWER at TT (reported only): idle standard-cell power 3.214 mW is 12.3% of full load 26.148 mW (limit 18% at SS)
   IDLE POWER PASS at SS: idle standard-cell power 3.523 mW is 15.9% of full load 22.094 mW (limit 18% at SS)
   SLVT SHARE PASS: 5.32% of standard cells (limit 35%)
   SCAN SHIFT PASS: 24 chains, 3575 bits checked over 892 scan clock edges
   CELL COUNT PASS: final holds 57924 standard cells, at most 58000

Other figures: clock-pin slew 42.4 ps at TT; IR drop 2.12% on VDD and 2.38% on VSS, both at cell buffer macro CB6;
wire 683,623 um; 57,924 placed cells (50,053 at synthesis). The mutant check caught 26 of 30 and 18 of 20 (bars 85%
and 70%); the six survivors are listed in the sign-off report, and the testbench, locked for this release, has no new
test for them.

Hold at FF has 1.5 ps of margin in both modes, the least of any release so far; the patching stage repairs the ends
under 3 ps on its own extraction, and sign-off's extraction reads them up to 3 ps lower.
