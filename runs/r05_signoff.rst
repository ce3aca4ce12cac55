=============================
r05: whole sign-off, two runs
=============================

The first whole sign-off run (r04's layout) was stopped after its timing checks, because each clock input met its test multiplexer with no buffer between and the clock ports failed the port-buffer rule. By then setup and hold had passed in both modes at every corner, and equivalence, crossings, LVS, placement and the grid had passed. Structure failed on 18 register port inputs that no field reads, which are now listed with their reason. Each clock input then got a fast buffer at its pin, and the trunk still passed (320.6 ps of insertion at SS from extracted parasitics).

The second whole run, on the layout of commit 8307191, ended SIGNOFF FAIL with 25 checks passed and three failed:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: link2_ready
   FAIL  slack        34 of 36 items passed
         fail hold/shift/TT: -0.004518 ns (at least 0), scan_in[4] to u_packer.cb_wr_data[241]$_DFFE_PP_/SI; 1 of 32532 endpoints miss
         fail hold/shift/FF: -0.009685 ns (at least 0), scan_in[4] to u_packer.cb_wr_data[241]$_DFFE_PP_/SI; 18 of 32532 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk_pp: 0.12411 ns (at most 0.045455), u_desc_stages.pp_out_valid$_DFF_P_/CLK at 0.1386, mean 0.2627
         fail slew/func/TT: 94.142 ps (at most 60), u_dequeue.beat_dest[0]$_DFF_P_/CLK; 124 of 15234 pins over
   PASS  lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, placement,
         macros, grid, routing, drc, lvs, parasitics, corners, sdc, constrained, exceptions, power, ir, goals
   SIGNOFF FAIL penistone_ftx (not signed off): 25 passed; failed: slack, clocks, electrical

Functional setup passed with +82.4 ps at SS, the IR drop was 1.99% on VDD and 2.03% on VSS, and power on the workload 76.1 mW at TT. The clock misses have two causes. The two clk_pp port registers (pp_out_valid and stage1_valid) hang on the clk_pp root tree while the data flops sit below the two stage gates, so they are clocked 124 ps early. The leaf gates of the dequeue beat register drive up to 32 flops each with no buffer level, and their clock pins see 94 ps of slew at TT. Neither is fixed yet.

Cause of the port miss. Setup repair before routing removed link2_ready's port buffer, so the port reached a logic pin directly. Cause of the hold miss. Shift-mode hold was repaired on global-route estimates without the extraction rules, which read +7.3 ps where the extracted wires give -9.5 ps.

The fix is a scripted ECO stage on the routed database (flow/eco.tcl): it buffers every port whose net reaches a logic pin (link2_ready and scan_mode), repairs shift-mode hold at FF with a 10 ps margin on extracted parasitics (531 hold buffers), and routes the changed nets again to no markers. Its own figures:

.. list-table::
   :header-rows: 1

   * - Check (extracted)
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

The setup loss is on input paths that the shift-mode hold repair padded (pp_in_data to stage 1, link1_ready to a gearbox). A whole sign-off run of the patched layout has not been made yet, so the ECO's result stands on the flow's own extracted figures.

Own checks on the layout of r05: trunk report PASS (320.6 ps and 40.8 ps of skew at SS, 209.3 ps and 33.7 ps at FF, clk_pp 290.8 ps), idle power PASS (17.9%), SLVT share PASS (4.12%), scan shift PASS (24 chains), four-state reset check PASS, floorplan and scan check PASS, utilization 58.7% of the free rows.

The per-region trunk reports of this layout, trunk_SS.txt and trunk_FF.txt beside this record, were written by scripts/trunk_report.tcl (make check_trunk) from the final database and its extracted SPEF. runs/signoff.csv holds the figures of the second whole run, written by the sign-off command's record option.
