======================================================================
r35: release 1.5, more hold margin at FF, and the hand-off models again
======================================================================

Release 1.5 has the RTL, constraints, outline and pin plan of release 1.4. Only the patching stage of the flow
changed (commit 179eddc), so the layout is new from the routed database on.

Patching stage
==============

Release 1.4 signed off with 2.2 ps of hold slack at FF. A top that times the block flat can read hold inside it worse
than the block alone (4 to 6 ps on other ASAP7 blocks), so the patching stage now repairs hold at FF to 10 ps on the
flow's extraction, in place of 3 (ECO_HOLD_THRESHOLD in flow/settings.mk). With that alone a trial build (not kept)
ended at 2.9 ps on one scan hop: the SS round's setup repair had swapped gearbox 5's link_data[55] flop to a faster
threshold voltage, and its QN drives gearbox 6's link_data[12] scan input. The stage therefore runs a third round at
FF after the SS round. That round only adds cells (every existing instance is held with dont_touch around the hold
repair and released after it), since a trial in which it could resize cells turned a slew buffer that the SS round had
placed into a delay cell and drove a scan input at 504 ps at SS, against the limit of 320.

Sign-off
========

make signoff SIGNOFF_FLAGS=--release ran in a clean checkout of commit 179eddc with an empty build folder from 02:57
UTC on 23 December 2026, beside the hand-off comparisons and the probes below. It built the layout from synthesis to
its hand-off views, ran the sign-off command with the release bars against the figures of run r33 in
runs/signoff.csv, and ran the project's own checks beside it. The layout and its views took 5 minutes (02:57 to
03:02), the sign-off command 57 (to 03:59)::

   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS penistone_ftx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off: 0 parts failed

The mutant draw left survivors 12 and 24 (clock-gate enables stuck open), 26 (the read scheduler's round-robin term
'!above_last[bank][link]' stuck at 1) and 111 in control logic, the same as the release bars of release 1.4; each rests
on the arguments of r17 as given in r33. Against release 1.4's record, setup at SS rose from 54.8 to 59.8 ps, hold at
FF from 2.2 to 6.4 ps, the standard-cell area from 10,772.6 to 10,795.2 um2 and the power at TT from 73.97 to
74.00 mW, each within the bound that the record allows.

The sign-off command then ran once more on the same build with --record (03:59 to 05:10 UTC, beside the writing of
this record), which wrote release 1.5's figures into runs/signoff.csv in place of release 1.4's::

   SIGNOFF PASS penistone_ftx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the release run, and its mutant draw held the same four survivors.

Own checks on the final layout::

   RESET XCHECK PASS: control outputs known after reset
   TRUNK REPORT PASS at SS in func mode: clk_core insertion 329.8 ps (limit 350), skew 46.2 ps (limit 80), clk_pp insertion 295.1 ps (limit 350)
   TRUNK REPORT PASS at FF in func mode: clk_core insertion 215.0 ps (limit 350), skew 34.4 ps (limit 80), clk_pp insertion 183.5 ps (limit 350)
   TRUNK REPORT PASS at SS in shift mode: clk_core insertion 330.4 ps (limit 350), skew 46.2 ps (limit 80), clk_pp insertion 296.1 ps (limit 350)
   TRUNK REPORT PASS at FF in shift mode: clk_core insertion 215.3 ps (limit 350), skew 34.4 ps (limit 80), clk_pp insertion 183.7 ps (limit 350)
   IDLE POWER at TT (reported only): idle standard-cell power 3.254 mW is 12.4% of full load 26.338 mW (limit 18% at SS)
   IDLE POWER PASS at SS: idle standard-cell power 3.609 mW is 16.2% of full load 22.317 mW (limit 18% at SS)
   SLVT SHARE PASS: 6.51% of standard cells (limit 35%)
   SCAN SHIFT PASS: 24 chains, 3572 bits checked over 893 scan clock edges
   UTILIZATION PASS: standard cells and taps 63.7% of the free rows (no ceiling given)
   CELL COUNT PASS: final holds 57399 standard cells, at most 58000

The floorplan check passed too. The worst hold end at FF in both modes is an SRAM write-data pin of the cell buffer
(u_cell_buffer.u_cb6, from the packer's cb_wr_data[128]) at +6.4 ps; the worst setup path at SS runs from gearbox 1's
fifo_beat[876] to scan_out[20] under its path-delay bound, and clk_core's worst setup slack is +59.8 ps.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r33)
     - 1.5 (r35)
   * - cells at synthesis (sign-off's count); final standard cells
     - 49,875; 57,019
     - 49,875; 57,399
   * - standard-cell area
     - 10,772.6 um2
     - 10,795.2 um2
   * - power at TT, sign-off workload (SRAMs)
     - 73.97 mW
     - 74.00 mW (56.28 mW)
   * - clock-pin slew at TT; port registers from the mean arrival, clk_core and clk_pp at SS
     - 38.6 ps; 17.7 and 21.3 ps
     - 38.6 ps; 17.7 and 21.3 ps
   * - IR drop, VDD / VSS, TT
     - 2.12% / 2.39%
     - 2.12% / 2.39%
   * - idle ratio, SS / TT
     - 16.2% / 12.4%
     - 16.2% / 12.4%
   * - functional setup, SS / TT / FF
     - +54.8 / +164.2 / +220.2 ps
     - +59.8 / +165.4 / +222.8 ps
   * - functional hold, SS / TT / FF
     - +15.6 / +8.4 / +2.2 ps
     - +15.7 / +13.7 / +6.4 ps
   * - shift setup at SS; shift hold, SS / TT / FF
     - +5.00 ns; +15.6 / +8.4 / +2.2 ps
     - +5.00 ns; +15.7 / +13.7 / +6.4 ps
   * - clk_core insertion and skew, SS; FF
     - 329.8 / 46.3 ps; 215.0 / 34.4 ps
     - 329.8 / 46.2 ps; 215.0 / 34.4 ps
   * - clk_pp insertion, SS
     - 295.1 ps
     - 295.1 ps
   * - SLVT share
     - 6.52%
     - 6.51%

The slack figures are the sign-off command's (timing, worst max and min slack of each mode and corner). The flow's own
final report read +52.1 ps of setup at SS and +10.0 ps of hold at FF. In the hand-off comparison below, the flow's extraction reads
the shift mode's hold at FF at 3.9 ps (scan_clk), where the patching stage's last shift session read 10.0 ps and
sign-off 6.4 ps; why the flow's two readings differ was not looked into.

Hand-off views
==============

The hand-off stage wrote the views of this layout, and each comparison of make check_handoff was run on them
separately, since the target stops at the first failing corner::

   LEF CHECK PASS: 2069 pins, outline and obstructions agree with the GDS
   MODEL CHECK SS FAIL: 3 mismatches between penistone_ftx_SS.lib and the flat block
     mismatch: link2_ready hold rise: flat 171.78 ps, model 177.48 ps, difference +5.70 ps, allowed 2.00 ps
     mismatch: link2_ready hold fall: flat 162.51 ps, model 167.37 ps, difference +4.86 ps, allowed 2.00 ps
     mismatch: link3_ready hold rise: flat 191.33 ps, model 196.48 ps, difference +5.15 ps, allowed 2.00 ps
   MODEL CHECK TT FAIL: 3 mismatches between penistone_ftx_TT.lib and the flat block
     mismatch: link2_ready hold rise: flat 143.77 ps, model 147.46 ps, difference +3.69 ps, allowed 2.00 ps
     mismatch: link2_ready hold fall: flat 138.86 ps, model 141.94 ps, difference +3.08 ps, allowed 2.00 ps
     mismatch: link3_ready hold rise: flat 156.35 ps, model 159.77 ps, difference +3.42 ps, allowed 2.00 ps
   MODEL CHECK FF FAIL: 2 mismatches between penistone_ftx_FF.lib and the flat block
     mismatch: link2_ready hold rise: flat 129.88 ps, model 132.80 ps, difference +2.92 ps, allowed 2.00 ps
     mismatch: link2_ready hold fall: flat 126.75 ps, model 129.04 ps, difference +2.29 ps, allowed 2.00 ps
   SDC CHECK func SS PASS (largest port difference 0.014 ps; the copy with dq_ready's output delay 5 ps higher fails at dq_ready, -5.000 ps)
   SDC CHECK func TT PASS (0.044 ps), func FF PASS (0.074 ps)
   SDC CHECK shift SS PASS (0.024 ps), shift TT PASS (0.180 ps), shift FF PASS (0.074 ps)
   pin table: doc/integration.rst agrees with build/handoff/penistone_ftx.lef

Every other figure of the three models agrees within the allowance (8,064 a corner). The pins are those of release
1.4: the integration notes' pin tables, generated from the r33 abstract, agree with the new one.

The timing models at link2_ready and link3_ready
=================================================

In release 1.4 only link2_ready failed, at SS and TT (r33), and run r34 traced the difference to the wire resistance of
the clock tree behind link 2's region gate. On this layout that finding does not hold: with the resistance of every
net of the SPEF scaled by 1e-6 (make model_probe NETS='.*') the SS model still differs by +5.73 ps (link2_ready hold
rise), +4.28 ps (fall) and +5.15 ps (link3_ready hold rise), and with the resistance of link 2's and link 3's gated
trees taken out (NETS='.*(018890|018888).*', 137 nets) by +3.92, +2.07 and +5.15 ps.

A second probe, make model_session (scripts/model_session.py and scripts/model_session.tcl, added for this run), loads
the flat block from the hand-off netlist, the SPEF and the model SDC in one session with one corner, as the
comparison's flat side does, reports the hold figure of chosen inputs with the endpoint that sets it, and writes the
timing model in the same session. Without a change it gives the check's SS figures to 0.01 ps, so the model that the
writer makes from the session that the timer reads is the hand-off model, and the database of the hand-off stage
plays no part. Changes tried at SS (differences of the model's figure over the flat block's, link2_ready rise and
link3_ready rise; link1_ready agrees in every case):

.. list-table::
   :header-rows: 1

   * - Change in the session
     - link2_ready
     - link3_ready
   * - none (worst ends: gearbox 2's cur_beat[2] and gearbox 3's cur_beat[0])
     - +5.70
     - +5.15
   * - no parasitics (empty SPEF argument)
     - 0.00
     - 0.00
   * - ideal clocks (unset_propagated_clock)
     - +4.14 (end link_data[30])
     - +5.16
   * - no derates (unset_timing_derate)
     - +5.97
     - +5.42
   * - no case analysis on scan_en, scan_mode and scan_clk
     - +5.73
     - +5.18
   * - link inputs' delays against the clock, without the reference pin
     - +5.70
     - +5.15
   * - the clock mux's C2 arc disabled (_050904_, the clock's second path to the root)
     - +5.69
     - +5.15
   * - the leaf clock buffer of gearbox 2's cur_beat flops resized from BUFx3 to BUFx4
     - +5.77
     - +5.15
   * - the last two cells before each worst end resized (AND2x2 to AND2x4, AO32x1 to AO32x2)
     - +5.67; +5.69
     - +5.15; +6.50 (end moved to cur_beat[1])
   * - the worst end flops given another threshold voltage
     - +5.69 (cur_beat[1])
     - +5.42 (cur_beat[1])

In scratch sessions (not committed) the cell before gearbox 2's worst ends was disabled one end after another: the
flat block's worst end moved to cur_beat[1], then link_data[30] and cur_word[1], and the difference stayed between
+2.7 and +5.7 ps. With the leaf clock buffer of the cur_beat flops made BUFx6f or BUFx12f, whose faster clock drops
those ends below link_data[30], link2_ready agreed to 0.01 ps (169.09 ps). So the model writer reads the
hold time of a group of ends (the word-cursor flops cur_beat and cur_word of gearboxes 2 and 3, reached from the
port through an AND2 and an AO32) 4 to 6.5 ps above the tool's own timer, with or without a propagated clock, and only
when parasitics are read. The model comes out pessimistic at these ports (it asks the top for more hold time than the
block needs). Why the writer differs was not found; the tool's model writer and timer are the only parties, so the
pending row check_handoff keeps the reason 'tool:'. The open timer's writer, the one stand-in at hand, failed the
comparison at 6,052 of 8,064 figures on release 1.4 (r34) and was not tried again.

Commands, from the checkout with this build under build/::

   make model_probe NETS='.*'
   make model_probe NETS='.*(018890|018888).*'
   make model_session PORTS='link2_ready link3_ready link1_ready'
   make model_session PORTS='link2_ready link3_ready link1_ready' CHANGE='unset_propagated_clock [all_clocks]'

The other rows gave CHANGE as 'unset_timing_derate', 'unset_case_analysis [get_ports scan_en]; unset_case_analysis
[get_ports scan_mode]; unset_case_analysis [get_ports scan_clk]', 'set_input_delay -clock clk_core -max 550.0 [get_ports
{link*_ready}]; set_input_delay -clock clk_core -min 0.0 [get_ports {link*_ready}]', 'set_disable_timing -from C2 -to Y
[get_cells _050904_]', and replace_cell on clkbuf_leaf_43__018890_, _067822_ and _066213_, _067836_ and _066219_, and
the two cur_beat flops. The no-parasitics row ran scripts/model_session.py with an empty --spef. make model_session fails on a port that the block
lacks ("no port nosuchport"), seen once.

Other files
===========

runs/layout.png is the picture of this layout, and runs/trunk_func_SS.txt, trunk_func_FF.txt, trunk_shift_SS.txt and
trunk_shift_FF.txt are its hand-off trunk reports, written by scripts/trunk_report.tcl in the hand-off stage.

make ci ran through .ci/run in a fresh clone of commit 179eddc, with an empty HOME, from 03:30 to 04:00 UTC beside the
sign-off run: 5 passed, 0 failed, 0 skipped (signoff_front, place, equiv, early, check_floorplan).
