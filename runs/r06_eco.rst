======================================
r06: ECO on the routed layout, checked
======================================

The scripted ECO stage (flow/eco.tcl) ran on the routed database of r05. It inserted two port buffers, at link2_ready and at scan_mode, whose nets reached logic pins directly, and repaired shift-mode hold at FF on extracted wires with a 10 ps margin: 208 endpoints failed before it, and 531 hold buffers and 322 resized cells mended them. 2,008 nets were routed again, and detailed routing fell from 282 markers to none. The first try of the repair read its parasitics from global-route estimates without the extraction rules, which gave +7.3 ps where the extracted wires give -9.5 ps; the stage now sets the rules first.

Sign-off's slack and electrical checks were then run on the finished ECO layout (signoff run --only slack,electrical,clocks). Every timing item passed in both modes at every corner, and so did the port-buffer rule. The only items that failed were the pending rows for those three misses, under which nothing failed any more, so the rows were removed:

::

   FAIL  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row penistone_ftx:electrical:port_buffers: remove the row
   FAIL  slack        36 of 38 items passed
         fail pending/hold/shift/FF: nothing fails under the pending row penistone_ftx:slack:hold/shift/FF: remove the row
         fail pending/hold/shift/TT: nothing fails under the pending row penistone_ftx:slack:hold/shift/TT: remove the row

.. list-table::
   :header-rows: 1

   * - Check (extracted, flow's figures)
     - Before
     - After
   * - shift hold at FF
     - -10.4 ps
     - +11.9 ps
   * - functional setup at SS
     - +68.0 ps
     - +23.7 ps
   * - functional hold at FF
     - +2.3 ps
     - +11.9 ps

The clocks check of this run had not finished when this record was written, and no whole sign-off has run on the ECO layout. The setup loss comes from hold buffers on input paths (pp_in_data to stage 1, link1_ready to a gearbox); setup is still met.
