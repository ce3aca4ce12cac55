=================================================================
r27: the functional ECO of release 1.3 on the routed 1.2 layout
=================================================================

Release 1.3 changes one rule of the read scheduler: a start read ranks by a due cycle of its own (PENISTONE-FTX
specification, section Data flow). The change is made as a functional ECO on the final database of release 1.2 (run
r25, commit e17204a). The 1.2 RTL and scripts stay as they are, so make still builds the 1.2 database. The RTL change
and the testbench change are patches in eco/, which make applies to a copy of the sources (make eco_source).

The ECO stage (make functional_eco) has three steps. Synthesis runs on the patched copy with the frozen script.
scripts/eco_patch.py then compares that netlist with the netlist of the routed layout, writes the database edits, and
checks them. flow/functional_eco.tcl applies the edits on the routed database, places and repairs the new cells with
every other cell locked, and routes the changed nets incrementally. After that, the frozen flow's patching and
finishing stages run unchanged on the result.

How the patch is found
======================

Registers, clock gates and macros keep their names from synthesis to layout. The patched netlist and the layout
netlist are simulated with the same random values on every register output, macro output and input port, using 4,096
patterns for each of two seeds. An input of a register, clock gate or macro, or an output port, is an endpoint to
patch when its values differ between the two netlists, or when its cone reads one of the patch's new registers. The
scan connections that the layout adds (scan outputs, clock-gate test enables) are not compared.

The cone of each changed endpoint is rebuilt from the patched netlist. A net that reads no new register reuses a
layout net with the same values, and every other gate is added. The old gates that then drive nothing are swept. The
edited netlist is simulated again with a third seed, and every endpoint must agree with the patched netlist. With
``--doctor``, which leaves the first changed endpoint unpatched, this check fails as it should::

   eco_patch: endpoints that differ after the patch: 1
   eco_patch: FAIL, 1 endpoints differ after the patch, first clockgate$_104/ENA

The sign-off command's equivalence check against the patched netlist is the proof. The new registers (the 24 bits of
the start counters) take the clock leaf, scan enable and chain position of the register that their next state reads
most often, and are placed right behind it in its chain.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changed endpoints
     - Gates added
     - Registers added
     - Cells swept
     - Layout nets reused
   * - first
     - 200
     - 1,203
     - 24
     - 404
     - 488
   * - second and final
     - 216
     - 1,214
     - 24
     - 1,171
     - 492

The first patch was matched on values alone. Sign-off's equivalence check failed on it. Three registers differed from
the patched netlist (u_egress.g_gearbox[3].u_gearbox.held[2] and u_egress.u_read_sched.slot_claimed[5] and [6]), and
the read enables of all eight cell-buffer macros could not be decided. These endpoints read the new start counters,
but the random values had shown no difference at them: the difference needs several links to request in the same
bank with particular words in hand. Some reused nets matched on values alone for the same reason. In the second patch,
every endpoint that reads a new register is patched, and a net that reads one is never matched to a layout net,
because no layout net can compute its function. Equivalence then passed (6 of 6 items, 192 s).

Placement and repair
====================

A new cell is first placed at the centre of the placed cells on its nets. The table gives the trials on the first
patch, each judged at global and detailed route.

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Largest move
     - Global route
     - Detailed route
     - Setup at SS, extracted
   * - centres, legalized
     - 9.6 um
     - overflow 880 tracks
     - 4,531 violations in the first pass, about 40 after 45 passes, when it was stopped
     - not reached
   * - spread to density 0.62, no repair
     - 59.1 um
     - overflow 108, cleared
     - clean in 2 minutes
     - -446.6 ps
   * - spread to density 0.80, repair margin 30 ps
     - 60.2 um
     - overflow 19, cleared by the router's own passes
     - clean in 4 minutes
     - +46.4 ps (109 repair cells)
   * - spread to density 0.90, repair margin 30 ps
     - 59.6 um
     - overflow 12, cleared
     - clean
     - +28.6 ps (124 repair cells)
   * - spread to density 0.80, repair margin 70 ps
     - 60.2 um
     - not recorded
     - clean
     - +30.3 ps (437 repair cells)

The centres put all 1,227 cells of the patch within 10 um of each other, and routing could not clear the pile. Spread
to the floorplan's density, the cells went where there was room, and the patch's longest nets missed setup by 447 ps.
The synthesized gates also come at sizes chosen before any wire: a drive-1 AO32 drove 15 loads on the worst path. The
placer therefore spreads the cells to a local density of 0.80 (ECO_PLACE_DENSITY), with every cell of the release
locked. The repair then works on the new cells alone, with the release's cells and nets untouchable, to the routing
stage's setup margin of 30 ps (ECO_REPAIR_MARGIN). A margin of 70 added 437 cells and gave a worse result, because the
paths that stay short run through cells of the release, which the repair may not touch.

Faults that sign-off showed
===========================

The first full sign-off run of the patch (on the first patch) failed three checks besides equivalence:

- frozen, clock_tree: clock gate clockgate$_274 had moved from x = 122.742 to 122.688 um. The patching stage's
  legalization had moved it. The functional ECO now sets every driver of a clock net FIRM before that stage (2,123
  cells).
- frozen, clock_tree: the 24 new registers are new sinks. They are listed under ``except`` with their reason.
- design: the copy of the sources lacked doc/, where the specification is.

The second patch passed equivalence and frozen. Its cell count, however, was 58,107 against 57,417, because the
edits cleared every don't-touch flag of the release. The patching stage's repair then gave each of 536 macro pins
that the shared tie cells serve a tie cell of its own (tie cells went from 11 to 547). The flags are now taken off
only while the edits run, and are set again on all that remains.

Result
======

On the second patch, with the first start-read rank (build eco3, commit ababbb1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r25)
     - ECO
   * - cells besides taps, fill and decap
     - 57,417
     - 57,571
   * - tie cells
     - 11
     - 11
   * - SLVT share
     - 6.49%
     - 7.43%
   * - functional setup at SS, the flow's extraction after the patching stage
     - +48.3 ps
     - +49.0 ps
   * - functional hold at FF, the flow's extraction after the patching stage
     - +3.4 ps
     - +3.3 ps
   * - trunk at SS: clk_core insertion and skew, clk_pp insertion
     - 319.5 / 39.4 / 310.7 ps
     - 319.5 / 39.4 / 310.9 ps

The sign-off command's frozen check gave these figures: cells added 1,325 (1,214 gates, 24 registers, 85 from the
repair of the patch and 2 from the patching stage), cells removed 1,171, cells resized 4, cells moved 0, and nets
routed again 3,333. Ports, pins, pin order, outline and the clock tree pass, with the clock tree's 24 listed
additions. The ECO's goals are derived from these figures. Cells added must be at most 1,500, which is the 1,238
cells of the patch plus a fifth for its repair and the patching stage. Nets routed again must be at most 3,700, which
is the 3,333 of the built patch plus a tenth. The own checks on this layout passed (trunk, scan shift through 24 chains
and 4,119 bits, four-state reset, SLVT, utilization 63.8% of the free rows, and cells). The idle power check and the
whole sign-off of the final patch are in the release record.

The start-read rank was then corrected by one word (Runs, r28). The patch built with it (build eco4, commit 2cb3d16)
has 1,188 gates and 24 registers, sweeps 1,106 cells and reuses 431 layout nets. Its repair added 93 cells, and the
functional setup at SS after the patching stage was +49.0 ps in the flow's extraction. That patch is the one signed
off in Runs, r29.

Not done: the placement trials ran on the first patch only, and no trial was made with a density between 0.80 and
0.90 or with a repair that may resize the release's cells.
