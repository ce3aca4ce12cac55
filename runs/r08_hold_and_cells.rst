==================================================
r08: shift-mode hold, the patching stage and cells
==================================================

Shift-mode hold in the patching stage
=====================================

In r06 the patching stage put 531 hold buffers on 208 endpoints with a 10 ps margin, where sign-off had failed 18
(all scan_in[4] to one SI at FF), and functional setup at SS fell from +68.0 to +23.7 ps. Two causes were found on
the layouts of this closure.

- The repair ran on global-route estimates. On the 9421dcd layout the estimates read shift hold at 0.0 ps where the
  extracted routes gave -12.4 ps, and after a repair to +5.3 ps on estimates the extracted figure was -5.5 ps. With a
  margin, the repair padded about 2,300 nets whose extracted hold had met, and a shift-mode session cannot see
  functional setup, so functional input paths were padded (link0_ready to a gearbox, setup +60.2 to +31.4 ps).
- The real shift-mode misses were of two kinds: 34 register-port crossings (u_reg_bridge to u_reg_file, down to
  -12.4 ps), which scan_clk clocks through clk_reg's short tree on one side and clk_core's on the other, and two
  link_ready inputs (-5.0 and -3.4 ps).

Fixes. clk_reg's root takes a chain of delay buffers to the clk_core target (5 or 6 buffers), so the crossings are
ordinary paths of one clock in shift mode. Repairs before routing use estimates that follow the extraction rules,
with 3 ps for shift mode, which sees no functional setup, and 5 ps for functional hold at FF. The patching stage
repairs shift-mode hold on the extracted routes only, and only at the ends that miss, each aimed 3 ps past zero.
The same hook first ran as a plain 3 ps margin and turned 2 missing ends into 1,477 hold buffers, which cost 20 ps of
functional setup; the second form is the one kept.

.. list-table::
   :header-rows: 1

   * - Layout, patching stage (extracted, flow's figures)
     - shift hold at FF before, after
     - functional setup at SS before, after
     - hold buffers added
   * - r05/r06, estimates, 10 ps margin
     - -10.4, +11.9 ps
     - +68.0, +23.7 ps
     - 531
   * - 9421dcd, extracted, 3 ps margin
     - +3.7, +3.7 ps (nothing to do)
     - +36.4, +36.4 ps
     - 0
   * - d96c009, extracted, 3 ps margin
     - -5.1, +4.9 ps
     - +64.2, +43.8 ps
     - 1,477
   * - d96c009, extracted, missing ends only, aimed 3 ps past zero
     - -5.1, +2.7 ps
     - +64.2, +64.2 ps
     - 1

Sign-off's slack check passed in both modes at every corner on the 9421dcd layout (setup +43.0 ps, hold +1.0 ps, the
worst over both modes and three corners).

Two-corner sessions
===================

The routing stage's last repair ran with SS and FF loaded together. There the port budgets' reference pins mix the
corners: on one layout the session read hold at -16.0 ps and setup at -3.2 ps where SS alone read +38.7 ps and +44.7
ps and FF alone +8.4 ps of hold, and it added 1,321 hold buffers that neither corner needed. That session now loads
SS alone; FF hold was repaired in its own session before, and the patching stage checks it on the extracted routes.
A hold repair at the clock tree in a session of FF alone was also tried: it added 4,398 buffers against 4,929 with
both corners, but left setup at SS at -38.8 ps, so the tree stage keeps both corners.

Cells by class
==============

scripts/cell_classes.py counts the standard cells of each stage's DEF by the class of work that added them, from the
names that the repair and tree commands give. Taps, row ends, fill and decap are left out of the totals.

.. list-table::
   :header-rows: 1

   * - Class
     - first routed layout of this closure
     - 9421dcd final
   * - synthesis netlist
     - 42,864
     - 42,875
   * - port buffers
     - 2,050
     - 2,052
   * - tie cells
     - 547
     - 547
   * - clock trunk and trees
     - 702
     - 796
   * - hold buffers
     - 8,742
     - 6,714
   * - design repair (slew, capacitance, fanout, length)
     - 451
     - 460
   * - timing repair (placement and setup)
     - 3,275
     - 3,123
   * - total
     - 58,631
     - 56,567

The first column is the first layout routed in this closure, with the dequeue's 16-bit slices and the new leaf
trees but with the two-corner routing session still in; r05 itself counted 58,598 cells before its ECO added 531
more, from 42,609 at synthesis.

Every class serves a limit. Port buffers are sign-off's rule for every switching port (2,067 ports). The tie cells
hold the SRAMs' mask and spare inputs, one a pin. Timing repair is mostly the timing-driven placer's buffering:
placement without it inserted 2,195 design-repair buffers instead and left clk_core at -276.9 ps (TNS -36,808 ps),
where with it the placed netlist meets +84.9 ps. Hold buffers are the largest class, and their ends are the
fakeram inputs, which ask about 50 ps of hold at every corner (250 cell-buffer write data pins at FF), and the input
ports, whose budgets count from a reference register's early arrival against the capturing register's late one with
no credit for the shared trunk (544 pp_in_data and 235 dq_data ends under 5 ps at FF before repair). Stage 2 of clk_pp
now runs 40 ps after stage 1, and the cell-buffer write clocks 20 ps ahead of the registers, which took 240 hold
buffers off. What no limit needed and was removed: the 1,321 hold buffers of the two-corner session and the patching
stage's padding (531 in r06, 1,477 in one try here).

The design with two reads a cycle (r11) adds its own cells: its figures are in the run table.
