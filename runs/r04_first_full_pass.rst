=================================================
r04: clock trunk, routing and the first full pass
=================================================

The clock stage placed the planned clk_core trunk: the test multiplexer at the south pin, a stem to mid-height, spine drivers west, centre and east, the packer tap, the centre tap, and a north and a south branch driver beside the gearbox column, each feeding four gearbox gates at their gearbox's height (link 0 at the north). Each enable flop stands beside its gate. Leaf trees were built below the nine gates and four ungated taps, and the leaf gates and SRAM clock drivers were sized to their tap's mean arrival.

The first route of the real clock database left 767 markers, 636 of them at the CB2/CB6 pin column and 33 at CB3/CB7 and MASK. A vertical M5 track crossed each of those macros' 24 nm M4 pin column, 4 nm and 20 nm inside it, while the CB1/CB5 column, whose pins lay between two tracks, routed clean. The floorplan now centres every macro's pin column between two M5 tracks. A first version of that fix put the column a quarter pitch off and left 244 markers on the CB1/CB5 column; the corrected one routed with none.

The first trunk report after the leaf gates failed at 809 ps of insertion and 531 ps of skew, because the dequeue beat register's single gate drove 283 flops. With a tree below that gate the beat flops came 80 ps late (391 ps, 170 ps of skew); with nine gates of at most 32 flops they fell in line.

::

   TRUNK REPORT PASS at SS: clk_core insertion 337.4 ps (limit 350), skew 66.1 ps (limit 80), clk_pp insertion 277.4 ps (limit 350)
   TRUNK REPORT PASS at FF: clk_core insertion 227.5 ps (limit 350), skew 57.1 ps (limit 80), clk_pp insertion 181.2 ps (limit 350)
   route: setup 50.4 ps, hold -2.5 ps, 0 design rule misses, no routing or antenna violations

The whole sign-off then ran on this layout (r05).

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - route markers
     - 767
     - 0
   * - clk_core insertion at SS
     - 809.3 ps
     - 337.4 ps
   * - clk_core skew at SS
     - 530.8 ps
     - 66.1 ps

RTL freeze. The outline is set from the measured cell area of the frozen RTL: 7,363 um2 of standard cells at synthesis and 6,461 um2 of SRAM by their LEF, at 52% utilization and 1.6:1, give a core of 206.87 x 128.52 um and a die of 209.03 x 130.68 um.
