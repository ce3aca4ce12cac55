# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

## Targets

Figures from the whole sign-off run r15 on the layout of commit 77a97e4 (release 1.1), built again from nothing by `make signoff` in a clean checkout, at SS 0.63 V 100 C with 5% OCV unless a corner is named. SRAM timing and power rest on the typical-only SRAM views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, functional setup | 1.0 GHz, 30 ps uncertainty; release 1.1 goal +50 ps at SS | +57.7 ps (TT +164.0, FF +222.1) | sign-off slack and goals, r15 |
| clk_pp, functional setup | 1.1 GHz, 27.27 ps uncertainty | met | sign-off slack, r15 |
| hold, functional mode, SS/TT/FF | 10 ps uncertainty | +25.4 / +13.2 / +1.5 ps | sign-off slack, r15 |
| setup and hold, shift mode, SS/TT/FF | 10 ns, 300 ps and 10 ps uncertainty | setup over 5.21 ns; hold +16.7 / +13.2 / +1.5 ps | sign-off slack, r15 |
| port buffers, slew, capacitance | a buffer at every switching port; Liberty limits | met | sign-off electrical, r15 |
| clock-pin slew at TT | 60 ps | 42.4 ps | sign-off clocks, r15 |
| port registers near the mean arrival | 5% of the period | clk_core 20.7 ps, clk_pp 23.3 ps (SS) | sign-off clocks, r15 |
| clk_core insertion, all flops and SRAM pins | 350 ps | 322.9 ps (SS), 216.2 ps (FF); shift mode 325.0 / 217.1 ps | trunk report, r15 |
| clk_core skew, all flops and SRAM pins | 80 ps | 39.9 ps (SS), 37.4 ps (FF), the same in shift mode | trunk report, r15 |
| clk_pp insertion | 350 ps | 315.7 ps (SS), 317.2 ps in shift mode | trunk report, r15 |
| idle standard-cell power | 18% of full load, at SS | 15.9% (3.523 of 22.094 mW); 12.3% at TT | idle power check, r15 |
| full-load power | release 1.1 goal: below release 1.0 (75.07 mW at TT; 23.379 mW of standard cells at SS) | 74.05 mW at TT; 22.094 mW of standard cells at SS | sign-off power and goals; idle power check, r15 |
| standard-cell area | release 1.1 goal: below release 1.0 (11,358.6 um2) | 10,819.1 um2 | sign-off placement and goals, r15 |
| SLVT share | 35% of cells | 5.32% | SLVT check, r15 |
| static IR drop | 3% per rail, 1 mW per SRAM | 2.12% (VDD), 2.38% (VSS), TT | sign-off ir, r15 |
| throughput, packets of 33 bytes or more | 1.0 beat a cycle | 1.0 | sign-off goals (workload run), r15 |
| throughput, any packet mix | 1.0 beat a cycle | **missed**: 0.498 to 0.556 for one-beat packets in changing contexts | small_packets run; open |
| first-word latency | 24 cycles | 20 (sweep of long bursts and followers included) | sign-off goals (latency run), r15 |
| die area | 27,320 um2 (frozen outline) | 27,317 um2, 209.034 x 130.68 um | sign-off goals, r15 |
| cells | about 50,000 placed (estimate); release 1.1 goal: at most 58,000 placed besides taps, fill and decap | 50,053 at synthesis; 57,924 in the final layout (queue depth 16, the lowest accepted) | cell classes check, r15 |
| scan | 24 chains of at most 1,000 | 24 chains, all shift | scan shift check, r15 |
| DRC and LVS | clean | clean | sign-off drc and lvs, r15 |

## Status

Release 1.1 is the commit tagged `v1.1`, whose layout is that of commit 77a97e4, built by `make signoff` in a clean checkout in run r15. It keeps the RTL, testbench and frozen outline of release 1.0 (tag `v1.0`, layout of run r12) and recovers area and power in the layout: 57,924 placed cells against 64,840, 10,819.1 um2 of cells against 11,358.6, 74.05 mW against 75.07 mW at TT. Hold repair now takes the kit's delay cells and the scan chains are ordered again after the clock tree (hold buffers 7,372 to 1,870), ties are shared at the macros (547 to 11), and placement buffers on paths with ample slack are taken out after the tree; [runs/r14_area_recovery.rst](runs/r14_area_recovery.rst) gives each cause and fix. The hand-off constraints now read alone, with their port delays as numbers for each mode and corner.

The sign-off command gave **SIGNOFF PASS** on it in the whole run of `make signoff` (run r15, 28 checks passed, every own check passed) and with the release bars (run r16); see [runs/r15_signoff.rst](runs/r15_signoff.rst) and [runs/r16_release.rst](runs/r16_release.rst), which also compares release 1.0 with 1.1.

The block is nevertheless **not signed off against every target of the requirements**. One target is missed and stays open in [signoff/pending](signoff/pending): one beat a cycle for any packet mix. Packets of 32 bytes or less in changing contexts need a state read and a write-back of the single-port context memories for every beat, and each beat leaves as a padded 72-byte cell, which bounds them at 0.5 and 0.552 beats a cycle (specification, section Throughput); 0.498 to 0.556 were measured. The sign-off command does not judge that target, so it does not show in its verdicts. Packets of 33 bytes or more, every Ethernet frame among them, keep one beat a cycle.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker rumur, and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: the front-end sign-off checks (lock, design, testbench, mutants), the flow through placement with its constraint and supply checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. It ends with a line of passed and failed counts. |
| `make finish` | Synthesis, floorplan, placement, clock tree, routing and the final layout with its GDS, in `build/flow/` |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlist, constraints for each mode at each corner with the port delays as numbers, a note on the shift mode, and the trunk reports of both modes at SS and FF |
| `make check_handoff` | Each view against the block: the abstract against the GDS, each corner's timing model against the flat netlist, each hand-off constraint file against the block's own constraints, and the integration notes' pin tables against the abstract; each comparison also runs on copies with known faults, which must fail |
| `make signoff` | Every result again from nothing, then the whole sign-off run, which writes its figures to runs/signoff.csv, and the project's own checks |
| `make model` | The Murphi models of the packer pipeline and of the messages (outside CI) |
| `make -f tools/sim.mk bench` | The twelve testbench runs in Verilator; the other targets of tools/sim.mk run them in the four-state simulator and at queue depths 16 and 32 |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline and latency, cell and flush rules, back-pressure, floorplan, clocking and trunk, power grid, scan, budgets and their derivations |
| [doc/interface.rst](doc/interface.rst) | every port and register, the header word, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for the chip's top-level owner |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, with the covering run of each finding |
| [doc/formal_models.rst](doc/formal_models.rst) | the Murphi models, their findings and what they leave out |
| [runs/index.rst](runs/index.rst) | the table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending) | every open item with its figure |
