=======================================
r16: release 1.1, with the release bars
=======================================

In the clean checkout of r15, after make signoff, make handoff had written the hand-off views and make check_handoff
passed: the abstract against the GDS (2,069 pins), each corner's timing model against the flat netlist, each hand-off
constraint file against the block's own constraints, and the pin tables of the integration notes, each comparison
also failing on its doctored copies. The sign-off command then ran once more with the release bars on the same build,
comparing its figures with the runs/signoff.csv that r15 had written.

::

   PASS  lock, placement, size, design, structure, grid, equiv, lvs, parasitics, electrical, slack, corners,
         crossings, rtl, macros, coverage, bench, drc, routing, gatesim, mutants, power, ir, exceptions, clocks,
         constrained, sdc, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS penistone_ftx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 3,602 s. The record check found every main figure within 2% of r15's.

After this run the router's command that makes estimates follow the extraction rules moved from three flow scripts
into a hook under tools/. The flow of that commit, built again through GDS in a build folder of its own, gave a final
DEF and netlist identical byte for byte to r15's.

make ci, the README's test command, passed in a fresh clone of commit 77a97e4 through .ci/run with an empty HOME:
5 passed, 0 failed, in 875 s, with the front-end sign-off checks beside the layout checks.

Release 1.0 against release 1.1
===============================

Both layouts have the same RTL, testbench, constraints and frozen outline. Release 1.0 is run r12 (commit 394bc25),
release 1.1 is run r15 (commit 77a97e4). Power at TT is the sign-off command's, on its workload, with each SRAM by its
Liberty; standard-cell power at SS and TT and the idle ratio are the idle power check's, SRAMs left out.

.. list-table:: Placed standard cells besides taps, fill and decap, by the class of work that added them
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
   * - synthesis netlist
     - 49,775
     - 49,747
   * - port buffers
     - 2,050
     - 2,036
   * - tie cells
     - 547
     - 11
   * - clock trunk and trees
     - 808
     - 776
   * - hold buffers
     - 7,372
     - 1,870
   * - design repair (slew, capacitance, fanout, length)
     - 483
     - 1,591
   * - timing repair (placement and setup)
     - 3,805
     - 1,893
   * - total
     - 64,840
     - 57,924

.. list-table:: Area, power and timing
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - standard-cell area
     - 11,358.6 um2
     - 10,819.1 um2
   * - power at TT, block
     - 75.07 mW
     - 74.05 mW
   * - power at TT, standard cells
     - 18.8 mW
     - 17.7 mW
   * - standard cells at full load, SS
     - 23.379 mW
     - 22.094 mW
   * - standard cells at full load, TT
     - 27.616 mW
     - 26.148 mW
   * - idle over full load, SS (limit 18%)
     - 16.1% (3.761 mW)
     - 15.9% (3.523 mW)
   * - idle over full load, TT
     - 12.2% (3.367 mW)
     - 12.3% (3.214 mW)
   * - setup, functional, SS / TT / FF
     - +84.7 / +182.9 / +229.6 ps
     - +57.7 / +164.0 / +222.1 ps
   * - hold, functional, SS / TT / FF
     - +17.1 / +9.6 / +2.5 ps
     - +25.4 / +13.2 / +1.5 ps
   * - setup, shift, SS / TT / FF
     - +5,180.9 / +5,331.2 / +5,417.0 ps
     - +5,210.4 / +5,359.7 / +5,435.6 ps
   * - hold, shift, SS / TT / FF
     - +17.1 / +9.6 / +2.5 ps
     - +16.7 / +13.2 / +1.5 ps
   * - clk_core insertion and skew, SS
     - 321.7 ps, 39.3 ps
     - 322.9 ps, 39.9 ps
   * - clk_core insertion and skew, FF
     - 212.1 ps, 33.7 ps
     - 216.2 ps, 37.4 ps
   * - clk_core insertion, shift mode, SS / FF
     - 321.6 / 211.8 ps
     - 325.0 / 217.1 ps
   * - clk_pp insertion, SS
     - 300.3 ps
     - 315.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 42.7 ps
     - 42.4 ps
   * - port registers from the mean arrival, clk_core / clk_pp (limit 50 / 45.5 ps)
     - 17.7 / 22.0 ps
     - 20.7 / 23.3 ps
   * - IR drop at TT, VDD / VSS (limit 3%)
     - 2.13% / 2.39%
     - 2.12% / 2.38%
   * - SLVT share (limit 35%)
     - 5.52%
     - 5.32%
   * - routed wire
     - 682,946 um
     - 683,623 um

Functional setup at SS fell by 27 ps. The patching stage's shift-mode hold repair at FF puts delay on the link_ready
inputs, whose functional budget is the tightest, and the setup that the stage then restores is aimed at 45 ps on the
flow's extraction (r14); sign-off reads +57.7 ps, within the release goal of +50 ps. Hold at FF has 1.0 ps less margin than in
release 1.0.
