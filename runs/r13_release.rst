=================
r13: release 1.0
=================

After the whole sign-off of r12 (make signoff from an empty build folder, which also builds the hand-off views), the
sign-off command ran once more on the same build with the release bars, under which an open item fails:

::

   signoff run signoff/penistone_ftx.toml --release
   PASS  lock, placement, size, structure, grid, design, crossings, lvs, parasitics, electrical, slack, corners,
         equiv, bench, coverage, rtl, macros, drc, routing, gatesim, mutants, power, ir, exceptions, constrained,
         clocks, sdc, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS penistone_ftx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with runs/signoff.csv of r12 and found all 28 within 2%; the
figures repeat r12's (setup +84.7 ps and hold +2.5 ps at worst, 50,053 synthesis cells, die 27,317 um2, 75.1 mW at
TT). make check_handoff passed on the hand-off views of r12 (abstract against GDS, three timing models against the
flat block, pin tables of the integration notes).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - r12, make signoff (whole run with --record, then the own checks)
     - SIGNOFF PASS, 28 passed; every own check passed
   * - r13, signoff run --release
     - SIGNOFF PASS, 29 passed

The release is the commit tagged v1.0; its layout is that of commit 394bc25, built in r12. It is not signed off against every target of the requirements: one beat a
cycle for any packet mix is missed for packets of 32 bytes or less in changing contexts (0.498 to 0.556 beats a
cycle, r10), a target that the sign-off command does not judge and that stays in signoff/pending with its cause.
The hand-off files are those of build/handoff from r12: penistone_ftx.gds, penistone_ftx.lef, penistone_ftx.v,
penistone_ftx_SS.lib, _TT.lib, _FF.lib, penistone_ftx_SS.spef, _TT.spef, _FF.spef, penistone_ftx_func.sdc,
penistone_ftx_shift.sdc, penistone_ftx_shift.txt and the four trunk reports (func and shift at SS and FF).

The test command of the README, make ci, passed in fresh clones with an empty HOME after the release (5 passed, 0
failed each time): 21 minutes 28 seconds with about its first ten beside the end of the release run, and 22 minutes
20 seconds on a quiet machine with every check in turn. With the front-end sign-off checks run beside the layout
checks (commit 33e6a15), it passed in 13 minutes 43 seconds on the quiet machine.
