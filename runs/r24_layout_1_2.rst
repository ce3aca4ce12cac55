=================================================================
r24: the layout of release 1.2, a clock port and the pin columns
=================================================================

Release 1.2 changes one RTL rule, the start reads of the read scheduler (Runs, r18). Synthesis gave 49,971 cells and
17,870 registers against 50,065 and 17,862, and the flow was run again from nothing by make signoff in a clean
checkout. Two faults of the flow showed on this layout and on none before. Both were mended at their cause, and the
third build of that run is the release's (Runs, r25).

clk_pp port buffer
==================

The tree stage of the first build reported clk_pp at 390.7 ps of insertion at SS against the specification's 350
(321.5 on the release 1.1 layout), and the build was stopped in routing once the cause was found::

   TRUNK REPORT FAIL at SS in func mode: clk_core insertion 344.1 ps (limit 350), skew 45.9 ps (limit 80),
   clk_pp insertion 390.7 ps (limit 350); missed: clk_pp insertion

The tree script's own estimate just before had the descriptor stages at 278.1 and 318.4 ps, so a later step of the
stage had changed the tree. The clock path to a stage register began::

   clk_pp (in)                                    2.5
   clk_pp_input6893/Y (HB4xp67_ASAP7_75t_R)      75.5
   _053800_/Y (OA222x2_ASAP7_75t_SL)             33.9    clock multiplexer

The port-delay step, which turns input port buffers that miss hold into delay cells, had taken the clk_pp port's
buffer, the root of the clk_pp tree, for a data port: a hold check through it stood below the margin on this layout.
The step now leaves every port that is a clock source of the loaded constraints alone, with the scan ports and the
resets as before.

.. list-table::
   :header-rows: 1

   * - Tree stage, clk_pp insertion
     - SS
     - FF
   * - release 1.1 layout
     - 321.5 ps
     - 204.8 ps
   * - first 1.2 build, port buffer a delay cell
     - 390.7 ps
     - 239.0 ps
   * - clock ports skipped
     - 319.9 ps
     - 206.5 ps

Pin columns of the SRAMs
========================

The second build stopped in routing::

   detailed route: 61 violations
   [WARNING DRT-9910] 61 violations are left after 4 rounds; this layout does not close.
   Error: route.tcl, 225 route: 61 routing violations and 0 antenna violations left

The first detailed route ended at 54 markers, and the further calls and the reroutes of the marker nets moved them
between 19 and 91 without clearing them. Every marker stood at the west edge of a cell-buffer macro, where its 150 or
so signal pins sit on M4 one behind another, 144 nm apart, with the supply straps on M4 stopping 48 nm inside the
edge: cut spacing on V4 and V5 and end-of-line spacing on M5 and M6 between vias that the router dropped beside
neighbouring pins. This is the weakness that release 1.1 listed, markers of 0 to 95 after the first route between
layouts a few hundred cells apart.

Routing now forbids V4 and V5 cuts within PIN_COLUMN_VIA_KEEPOUT (0.5 um) west of each macro's pin column, inside the
macro halo, so each pin leaves on M4 and its vias stand farther out, where the router can stagger them. The same
global routes of the second build, routed in detail again in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Detailed route on the second build's global routes
     - markers after the first call
     - markers at the end
   * - no keep-out (the build itself)
     - 54
     - 61
   * - 1.0 um keep-out over the whole column
     - 5 to 10
     - 10, V4 cuts inside the keep-out
   * - 0.5 um keep-out over the whole column
     - 2
     - 2 to 4, the same kind
   * - 1.0 um keep-out, gaps in front of pins level with a strap
     - 0
     - 0
   * - 0.5 um keep-out, gaps in front of pins level with a strap
     - 0
     - 0

The markers left by the plain keep-out were all at pins level with a supply strap (wdata_in[37], [43], [46], [54]
and [32] of several macros): the M4 enclosure of a via on such a pin has no room beside the strap, so the router
needs the via just outside the edge. The keep-out therefore leaves a gap in front of each pin whose span comes within
48 nm of a strap, 1,246 gaps over the 12 macros. The third build routed with the 0.5 um form::

   route: via keep-out at 12 macro pin columns, with 1246 gaps in front of pins level with a strap
   (first call) Number of violations = 6701, 1786, 933, 435, 225, 3, 1, 0
   route: setup 54.3 ps, hold 0.8 ps, 0 design rule misses, no routing or antenna violations

and each of the patching stage's four detailed routes ended with 0 markers. Only this layout was routed with the
keep-out; whether it holds for layouts a few hundred cells apart, as the 1.1 closure's did not, is not yet shown.

Slew at SS after the patching stage
===================================

The third build passed every sign-off check that ran before it was stopped (the mutant check among them), except
the electrical check::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 14 pins over; worst hold11546/Y 0.4281 ns (at most 0.32), hold11146/Y 0.3923 ns

Twelve of the pins were HB1xp67 delay cells that the patching stage's FF sessions had put before pairs of cell-buffer
write-data pins (cb0 and cb4, cb2 and cb6, 34 um apart), fast enough at FF and 334 to 428 ps at SS. The patching
stage repaired hold alone and left slew to the routing stage. Its SS sessions now also repair slew and capacitance
on their extraction, with the delay cells kept: a first try that let the repair resize them turned them into
faster cells and cost 14 ps of hold at FF, which the stage's own check stopped. Kept, they got 12 buffers after them,
and the flow read no slew miss at SS.

The fourth build then failed on the other two pins alone::

   fail slew/func/SS: 2 pins over; worst g_link_gate[1].u_gate_link.enable_q$_DFF_P_/SE 0.321 ns (at most 0.32),
   g_link_gate[1].u_gate_link.u_gate.u_icg/SE 0.321 ns (at most 0.32)

Both hang on a scan-enable net of 32 loads whose driver sits 60 um from them. Case analysis holds scan_en in both
modes, so the flow's timer gives that tree no slew and no repair after placement sees it, while sign-off judges it.
The SS sessions lift the case on scan_en for the limit repair and aim 3% inside each limit (ECO_LIMIT_MARGIN).
