==========================================
r01 and r02: trial netlist and queue depth
==========================================

The first synthesis took the whole RTL at a spray-queue depth of 24, the planned value. It gave 65,038 cells, 15,789 of them flops, and 15,539 um2 with the twelve SRAMs by their Liberty area. The placer added 6,294 tap cells and about 5,400 repair buffers and inverters, for 76,877 placed instances.

::

   clock        worst (ps)     TNS (ps)    failing
   clk_core           66.3          0.0          0
   clk_pp            210.2          0.0          0
   clk_reg          5233.5          0.0          0

The cell count is about 1.3 times the planned 50,000, so the depth was set to the lowest accepted value. The sprayer's own trial synthesis gave about 7,900 cells at depth 24, 6,700 at 16 and 9,000 at 32. A second synthesis at depth 16 (r02) gave 63,207 cells and 15,234 flops:

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells
     - Flops
     - Area with SRAMs (um2)
   * - 24
     - 65,038
     - 15,789
     - 15,539
   * - 16
     - 63,207
     - 15,234
     - 15,230

Depth 16 is the nearest to the planned size. Function was neither padded nor cut. The dq_ready reserve of five free queue entries still leaves eleven entries for cells that wait for credit.

The worst placed path on clk_core in r01 ran from link5_ready to a gearbox's beat counter, and the worst path between flops from a link enable to the sprayer's round-robin pointer (+86 ps). Hold was not repaired, and the clocks were ideal.

Synthesis inserted no leaf clock gates, because every register is clocked through a test clock multiplexer. The idle power ratio depends on them, so this was taken up before the clock tree.
