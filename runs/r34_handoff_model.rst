=========================================================
r34: the hand-off timing models at link2_ready localized
=========================================================

On the layout of release 1.5 the finding of this record does not hold: there the difference stays with no wire
resistance on any net, and a model written in the timer's own session differs alike (run r35). What follows is the
record of release 1.4's views as it was run.

Run on the hand-off views of release 1.4 (run r33, the build of commit 24448ee): the final layout, the netlist, the
extracted SPEF of each corner and the model SDC (the functional constraints without set_driving_cell), with the
project's model comparison, scripts/compare_models.py, and a probe written for this run, scripts/model_probe.py. The
probe scales the resistances of the nets whose names match a pattern in a copy of a corner's SPEF, writes the timing
model from that copy in a session with the corner alone, as the hand-off stage does, and compares it with the flat
block on the same copy. No layout, constraint or flow file changed.

Starting point (r33): the SS model gives link2_ready a hold time 3.48 ps (rise) and 3.79 ps (fall) above the flat
block's 193.49 and 185.90 ps, and the TT model 3.08 ps (fall) above 154.92 ps, against 2 ps allowed. Every other figure
of every corner agrees, most to 0.01 ps.

Findings
========

.. list-table::
   :header-rows: 1

   * - Probe (SS unless named)
     - Result
   * - the SPEF copied with every resistance unchanged (scale 1 on the 70 nets below), SS and TT
     - fails exactly as r33: +3.48 / +3.79 ps at SS, +3.08 ps at TT, so the copy and the session reproduce the hand-off
   * - no parasitics at all (netlist only), model written and flat timing read in one scratch session (not
       committed)
     - link2_ready hold 160.98 / 184.97 ps in both
   * - the 70 nets of the clock tree behind link 2's region gate (the gate's output net _018890_ and every
       clknet_*__018890_), resistances times 1e-6, SS
     - passes: largest difference +1.62 ps (scan_out[20] late fall), link2_ready within 1.3 ps
   * - the same 70 nets, TT
     - passes: largest difference +1.18 ps (link2_ready hold rise)
   * - only the ten upper nets of that tree (the gate's output, clknet_0, clknet_2_0 to 2_3, clknet_3_0 to 3_2,
       clknet_leaf_0)
     - passes: largest difference +1.80 ps (link2_ready hold rise)
   * - the 148 data nets in link2_ready's fan-out, resistances times 1e-6
     - still fails: +3.46 ps (rise)
   * - the input budgets without the reference pin (a copy of the model SDC in which at_mean_arrival returns the clock
       alone; the reference pin lies in the same gated tree)
     - fails as r33: +3.48 / +3.79 ps
   * - the timing derates removed, in the same scratch session
     - still fails: +2.98 ps (rise)

So the model writer and the timer of the place-and-route tool, in one session on the same parasitics, disagree on the
capture clock of the flops behind link 2's region gate, by up to 3.8 ps and only when that tree's wires have their
resistance. Only link2_ready has its hold ends in that tree, so no other port shows it. The trees behind the other
seven link gates are built alike and show no difference; what sets link 2's tree apart was not found. The model is the
pessimistic side: it asks the top for more hold time at link2_ready than the block needs.

A stand-in was tried: the open timer (OpenSTA 3.1.0) wrote a model from the same netlist, SPEF and SDC. It has scalar
checks without slew tables, and the same comparison fails at 6,052 of 8,064 figures (hold at dq_bytes[0] 22.45 ps
below the flat block's, setup 18.82 ps above), so it does not stand in. The hand-off keeps the place-and-route tool's
models, and make check_handoff keeps failing at link2_ready at SS and TT; the pending row check_handoff now names the
tool as the cause.

Commands, from a checkout with the r33 build under build/ (make model_probe runs scripts/model_probe.py on the
hand-off views)::

   make model_probe NETS='.*018890.*'                      # SS, the 70 nets of link 2's gated tree
   make model_probe NETS='.*018890.*' PROBE_SCALE=1        # the unchanged copy
   make model_probe NETS='.*018890.*' PROBE_CORNER=TT

The 148 data nets were given as one alternation of their escaped names. The target refuses to run without NETS, and
the probe refuses a pattern that matches no net ("no net ... matches", seen once on a pattern of no net name).
