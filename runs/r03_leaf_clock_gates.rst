==================================
r03: leaf clock gates in synthesis
==================================

The trial synthesis inserted no leaf clock gates, because every register is clocked through a test clock multiplexer and synthesis took no enable behind it. A placed trial netlist without them read an idle power ratio of 63.6% against the 18% target, with about 4,350 clk_core flops clocked at idle.

A clock of the same period was named at each multiplexer output for synthesis only, so that it gates every register bank with an enable. The layout's timer still follows the clocks through the multiplexers under each mode's case analysis. Two banks needed a change of RTL: the dequeue beat register, whose enable comes straight from dq_valid, got nine gates of its own (one a 32-bit slice), and the flush vectors were given an explicit enable (a tick, a state read or a write-back).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Leaf gates
     - clk_core flops with no gate above them
   * - r02, no leaf gates
     - 63,207
     - 15,234
     - 0
     - 4,346
   * - r03, leaf gates
     - 42,609
     - 15,234
     - about 1,030
     - about 640 (count of the RTL change, not remeasured)

The cell count fell by a third because the enable multiplexers went. The spray-queue depth was checked again against this netlist: trial syntheses at depths 24 and 32 gave 44,138 and 45,239 cells, and the placed design at depth 16 already held 54,388 standard cells after hold repair, so depth 16 stays the nearest to the planned 50,000 placed cells.

The placed timing stayed met (clk_core +57.6 ps at SS with ideal clocks). With the inferred gates, one equivalence job of the placed netlist against the RTL found no relation between the registers and ended undecided. The check now proves it in two steps through a copy of the netlist in which each gated flop's hold is written as an enable (33 s); a single gate changed in the placed netlist fails the second step. Sign-off's own equivalence check of the final layout passes (r05).
