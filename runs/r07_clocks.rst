=====================================
r07: clock slew and clk_pp port skew
=====================================

The whole sign-off of r05 failed two clock items. 124 clock pins behind the dequeue beat register's leaf gates saw
94.1 ps of slew at TT (limit 60), in both modes, and the clk_pp port registers pp_out_valid and stage1_valid were
clocked at 138.6 ps against a mean of 262.7 ps at SS (limit 45.5 ps from the mean).

Cause of the slew. The placer puts each leaf clock gate from synthesis beside the logic of its enable. On the r05
netlist a gate with 12 registers drove a net whose pins spanned 58 x 58 um, and at SS the estimated slew at its far
registers reached 169 ps with the strongest gate. Sign-off failed only the dequeue gates, which drove 32 flops along
64 um of the west edge, but the tree balance also chose weak gates for the rest because it sized for arrival alone.

Cause of the port skew. The two valid flops are the only clk_pp registers outside the two gated stages, so they hang
on the root tree, a gate delay and a tree level ahead of the 1,088 stage registers.

Fixes (commit 9421dcd):

- Each leaf gate is placed at the centre of its registers before the trees are built (1,043 gates moved).
- The leaf balance takes only sizes that keep every register of the leaf within 70 ps at SS, and a leaf that still
  misses drives its registers through a buffer of its own at their centre (5 leaves).
- The dequeue beat register takes 16-bit slices, 18 gates in place of 9, so no gate drives a 60 um bank.
- Each clk_pp register outside the stages gets a chain of delay buffers beside it, sized to the stages' mean.

Sign-off's clocks check on that layout (signoff run --only slack,clocks,electrical):

::

   slew/func/TT: 38.079 ps (at most 60), u_packer.carry[31]$_DFFE_PP_/CLK; 0 of 15234 pins over
   port_skew/func/SS/clk_pp: 0.018136 ns (at most 0.045455), u_desc_stages.pp_out_data[100]$_DFF_P_/CLK at 0.2785, mean 0.2604
   port_skew/func/SS/clk_core: 0.028818 ns (at most 0.05), u_dequeue.beat_data[180]$_DFF_P_/CLK at 0.2479, mean 0.2767
   FAIL  clocks  16 of 19 items passed (the three failures were the pending rows, under which nothing failed any more)
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - r07
   * - worst clock-pin slew at TT
     - 94.1 ps (124 pins over 60)
     - 38.1 ps
   * - clk_pp port skew at SS
     - 124.1 ps
     - 18.1 ps
   * - clk_core port skew at SS
     - passed
     - 28.8 ps
   * - trunk at SS, insertion and skew (trunk report, CTS estimate)
     - 347.3 ps, 61.2 ps
     - 345.8 ps, 60.2 ps

The three pending rows for these items were removed. Two more clock decisions were made in the same run and are kept
for the reasons given in r08: stage 2 of clk_pp runs 40 ps after stage 1, and clk_reg's root has a delay chain to
the clk_core target.
