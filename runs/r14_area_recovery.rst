=============================================
r14: area and power recovery on the same RTL
=============================================

Release 1.0 (r12) placed 64,840 standard cells besides taps and fill, against about 50,000 planned. This closure kept
the RTL, the testbench and the frozen outline, and took the repair cells down class by class. Each layout below was
built by the flow through GDS in a build folder of its own; the runs differ only in the flow changes named, and the
synthesis netlist is the same throughout. Counts are from scripts/cell_classes.py on each final DEF, hold classes
from scripts/hold_classes.py on each final netlist, and repair buffers by path from scripts/repair_paths.tcl at SS
on the extracted routes.

Where the cells were
====================

.. list-table:: Hold buffers of release 1.0 by the class of their ends (r12 final netlist, 7,372 in 4,853 chains)
   :header-rows: 1

   * - Class of ends
     - Hold buffers
     - Chains
   * - scan input (QN to the next SI)
     - 3,247
     - 2,947
   * - input ports, pp_in_data
     - 1,214
     - 547
   * - input ports, dq_data and the other dq inputs
     - 820
     - 282
   * - SRAM write data (CTX, REM, MASK wd_in; cell buffer wdata_in)
     - 1,238
     - 514
   * - register D pins and gate inputs between registers
     - 774
     - 504
   * - other (addresses, enables, ends of more than one class)
     - 79
     - 59

Before repair, at FF on the tree stage's estimates, 387 of the 13,216 scan hops that cross leaves missed a 5 ps
margin, against 1 of the 4,026 hops within a leaf. Every pp_in_data input missed by up to 33.7 ps (45.0 ps at SS),
because an input budget counts from the reference register's early arrival against the capturing register's late
one, with no credit for the trunk that both share.

.. list-table:: Repair buffers of release 1.0 at SS, by the worst setup slack of a path through each (r12, extracted)
   :header-rows: 1

   * - Class
     - 150 ps or more
     - 50 to 150 ps
     - under 50 ps
     - untimed
   * - timing repair (3,805)
     - 3,461
     - 344
     - 0
     - 0
   * - design repair (483)
     - 25
     - 1
     - 0
     - 457

The timing repair buffers are nearly all timing-driven placement's: 3,905 after placement, bought on estimates taken
while the cells were still spreading. 3,461 of them ended on paths with 150 ps or more to spare. The untimed design
repair buffers form the scan_en tree, which case analysis holds still in both modes; they serve capacitance.

Changes
=======

- Delay cells for hold. DONT_USE_CELLS keeps every pattern with its reason in flow/settings.mk. Hold repair alone may
  take HB1xp67 to HB4xp67 in RVT (HOLD_DELAY_CELLS, flow/hold_cells.tcl), at every hold repair of the flow and of the
  patching stage. Every routed layout of this closure that completed routing did so with them, without a marker at
  their pins.
- Scan order after the tree (flow/scan_order.tcl). Each chain keeps its registers and ports and is taken again by
  nearest neighbour from its first register, where a hop into another leaf whose clock arrives later is priced at
  4 um of wire for each ps beyond a 5 ps allowance. Hops into a later leaf fell from 12,862 to 3,655, and the
  chains' hop length rose from 39.6 to 42.7 mm. A first form took the leaves in order of falling arrival: it cut
  the risky hops as well but raised the chains to 157 mm and the routed wire from 834 to 951 mm.
- Delay cells as input port buffers (flow/port_delay.tcl). Each input port buffer whose paths miss the hold margin
  becomes the smallest delay cell that meets it, where setup keeps 100 ps and the buffer's own slew stays under
  200 ps; scan_in and the resets are left alone, since they have no functional hold. A first form that also took the
  scan_in buffers gave two scan_in nets 407 ps of slew at sign-off.
- Estimates that follow extraction at the tree stage, as at the routing stage, and hold repair on global routes
  only where it misses by more than 1 ps (ROUTE_HOLD_MARGIN). With a 5 ps margin that repair turned 58 missing ends
  into 1,844 hold buffers, and with a 0 ps margin 83 ends into 1,777. The patching stage now repairs hold in both
  modes at FF and then at SS on its own extraction, at the ends under 3 ps, aimed 2 ps past that
  (ECO_HOLD_THRESHOLD, ECO_HOLD_MARGIN): sign-off's extraction read the SRAM write data up to 3 ps below the flow's,
  and shift-mode hold at SS (scan_in[21], -4.6 ps at sign-off) had no repair before.
- Tie cells shared (flow/tie_share.tcl). The tied pins of each macro share one tie (TIE_GROUP), 11 ties in place of
  547. Groups of four (137 ties) were tried as well and routed worse (78 and 95 markers after the first detailed
  route, against 8 to 46 with one tie a macro); ties of their own, as in release 1.0, gave 1 to 7.
- Placement buffers taken out where slack is ample (flow/unbuffer.tcl, UNBUFFER_SLACK). Once the tree stands, each
  placement buffer and each series pair of placement inverters whose worst setup path keeps 150 ps is removed, and
  repair then buffers what slew, capacitance and setup still ask for. Buffers at ports and at SRAM pins stay, and so
  do buffers on untimed nets: a form without those exceptions removed a port's buffer, left 387 scan_en pins at up to
  419 ps of slew at sign-off (repair sees no slew on a net held by case analysis), and drove the same write-data pin
  of two stacked cell buffers from one buffer, whose net ran along the pin column.
- Routing: up to seven more detailed route calls while the markers fall, then a marker's net, and the nets of the
  same macro's pins within a reach that grows by a micron each round, are routed again from their guides. The
  markers stand at the cell buffers' pin columns; their count after the first call varied from 0 to 95 between
  layouts that differ in a few hundred cells, and three layouts of this closure did not clear them.
- The patching stage restores functional setup at SS in its last session (ECO_SETUP_MARGIN, 45 ps on the flow's
  extraction), with the hold cells kept. Shift-mode hold at FF on the extracted routes missed by up to 27.4 ps at
  scan_in and link_ready inputs, where the global-route estimates had read them met; the repair put its delay on the
  functional link_ready paths, whose input budget is the tightest, and setup at SS fell from +67.0 to +33.6 ps. The
  shift mode's mean clock arrival takes in every domain's registers, so inputs meet clk_core registers earlier in the
  shift mode than in the functional one. It also keeps the port buffers' cells: the hold repair had sized two
  scan_in port buffers into delay cells, whose nets reached 427 ps of slew at sign-off.

Tried and dropped
=================

- The router's setting that gives slack beyond the target to area and power, in placement and every later setup
  repair. Placement kept 4,021 buffers against 3,905, and the tree stage's trunk estimate reached 358.9 ps at SS
  against 350.
- Timing-driven placement without its repair (keep_resize_below_overflow 0), then design and setup repair on the
  placement. Placement ended with 54,887 cells against 56,713, but design repair then took 2,086 slew buffers, the
  final layout held 60,493 cells with functional setup at +53.0 ps (flow), and functional hold at FF ended at
  -1.8 ps.
- Channels in front of the macro pin columns with half their global routing capacity on M3 to M5: global routing
  kept 3 tracks of overflow on M3.
- The SRAM clocks were left where they were. The write clocks of the cell buffers already take the largest SLVT
  buffer at their leaves and reach 306 to 329 ps at SS, while the -20 ps aim of release 1.0 asks 310; an earlier write
  clock needs a tap higher in the tree, which would take it above the regional gate that it shares with its
  region. The SRAM ends keep the model's 50 ps of hold, and take one delay cell each where release 1.0 took two to
  three buffers.

Runs
====

.. list-table:: Layouts of this closure (flow figures at SS on extracted routes; cells besides taps and fill)
   :header-rows: 1

   * - Layout
     - Changes over the row before
     - Cells
     - Hold buffers
     - Timing and design repair
     - Ties
     - First detailed route markers
     - Result
   * - r12
     - release 1.0
     - 64,840
     - 7,372
     - 4,288
     - 547
     - 1
     - routed, signed off
   * - A
     - delay cells, scan order by leaf, input port delay cells, shared ties, estimates after extraction at the tree
     - 60,416
     - 3,547
     - 4,353
     - 11
     - 13
     - routed; wire 951 mm against 834
   * - C
     - A's first form, with placement repair left out
     - 60,493
     - 4,135
     - 3,270
     - 11
     - 44
     - routed; FF hold -1.8 ps
   * - H
     - nearest-neighbour scan order, hold on global routes under -1 ps, functional patching
     - 58,265
     - 1,645
     - 4,222
     - 11
     - 8
     - routed; sign-off: 1 hold end at -0.6 ps (FF), scan_in[21] at -4.6 ps (shift, SS), two scan_in nets over slew
   * - I
     - placement buffers with 150 ps taken out
     - 57,771
     - 2,127
     - 3,114
     - 11
     - 28
     - routed; sign-off: 387 scan_en pins over slew
   * - J, K
     - hold margin 3 ps at the tree, patching in both modes at FF and SS, port delay cells with a slew bound,
       untimed nets keep their buffers (K), half capacity in front of the pin columns (K)
     - 57,335 (J, routing)
     - 1,715 (J)
     - 3,095 (J)
     - 11
     - 46, 35
     - neither cleared its markers
   * - L, M
     - ties in groups of four; SRAM pins keep their buffers (M)
     - 58,013 (M, routing)
     - 1,767 (M)
     - 3,486 (M)
     - 137
     - 95, 78
     - neither cleared its markers; L's first global route kept 3 tracks of overflow with the capacity cut
   * - N
     - one tie a macro, more detailed route calls
     - 57,919
     - 1,865
     - 3,484
     - 11
     - 0
     - routed; patching took setup at SS from +67.0 to +33.6 ps
   * - P, Q
     - setup restored by the patching stage (P); port buffers kept as they are (Q)
     - 57,924 (Q)
     - 1,870 (Q)
     - 3,484 (Q)
     - 11
     - 0
     - sign-off slack passed on both, electrical on Q (setup +57.7 ps at SS, hold +1.5 ps at FF)

The release layout
==================

make signoff built Q's flow again from an empty build folder (run r15) and reproduced it cell for cell. Its
accounting against release 1.0:

.. list-table:: Hold buffers by the class of their ends
   :header-rows: 1

   * - Class of ends
     - 1.0 (r12)
     - 1.1 (r15)
   * - scan input (QN to the next SI)
     - 3,247
     - 150
   * - input ports, pp_in_data
     - 1,214
     - 352
   * - input ports, dq_data and the other dq inputs
     - 820
     - 531
   * - SRAM write data
     - 1,238
     - 537
   * - register D pins and gate inputs between registers
     - 774
     - 285
   * - other
     - 79
     - 15
   * - total
     - 7,372
     - 1,870

.. list-table:: Hold buffers by cell (the input port buffers that became delay cells are port buffers, not counted here)
   :header-rows: 1

   * - Figure
     - 1.0 (r12)
     - 1.1 (r15)
   * - count
     - 7,372 (BUFx2 5,278, BUFx4 2,093, other 1)
     - 1,870 (HB1xp67 1,256, HB2xp67 287, HB3xp67 111, HB4xp67 58, BUFx2 123, BUFx4 34, BUFx6f 1)
   * - area
     - 598.5 um2
     - 122.4 um2
   * - leakage at SS, mean over input states
     - 8.49 uW
     - 0.90 uW
   * - leakage at TT, mean over input states
     - 0.62 uW
     - 0.08 uW

.. list-table:: Repair buffers at SS, by the worst setup slack of a path through each (extracted)
   :header-rows: 1

   * - Class
     - 1.0: 150 ps or more
     - 1.0: 50 to 150 ps
     - 1.0: untimed
     - 1.1: 150 ps or more
     - 1.1: 50 to 150 ps
     - 1.1: under 50 ps
     - 1.1: untimed
   * - timing repair (1.0: 3,805; 1.1: 1,893)
     - 3,461
     - 344
     - 0
     - 1,571
     - 280
     - 4
     - 38
   * - design repair (1.0: 483; 1.1: 1,591)
     - 25
     - 1
     - 457
     - 1,130
     - 9
     - 0
     - 452

Of the 3,805 placement buffers, 1,269 buffers and 512 inverter pairs were taken out at the tree; repair then put
back 1,100 buffers for slew (design repair at 150 ps or more), and the buffers at ports and SRAM pins stayed. Most
of what remains serves the 320 ps slew limit at SS on long nets, not setup. The untimed design repair buffers are
the scan_en tree, for capacitance.

What was not done
=================

- No layout of this closure was routed twice with different seeds, so the spread of the router's markers at the
  cell buffers' pin columns is known only from the runs above.
- The estimates of the global-route sessions read shift-mode hold at the scan_in and link_ready inputs up to 27 ps
  better than the patching stage's extraction. The cause was not traced; the patching stage repairs those ends.
- Hold at FF has 1.5 ps of margin at sign-off (r15), against 2.5 ps in release 1.0.
