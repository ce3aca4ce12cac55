# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

## Targets

Figures of release 1.3 (the functional ECO on the routed layout of release 1.2) and of release 1.2, both from run r30, `make signoff` in a clean checkout of commit 76a6c59, which repeated runs r29 and r25 figure for figure, at SS 0.63 V 100 C with 5% OCV unless a corner is named. SRAM timing and power rest on the typical-only SRAM views and are estimates.

| Target | Limit | Release 1.3 (r30) | Release 1.2 (r30) | Source |
|---|---|---|---|---|
| clk_core, functional setup | 1.0 GHz, 30 ps uncertainty; goal +50 ps at SS | +61.5 ps (TT +172.7, FF +223.1) | +61.3 ps (TT +184.6, FF +233.5) | sign-off slack and goals |
| clk_pp, functional setup | 1.1 GHz, 27.27 ps uncertainty | met | met | sign-off slack |
| hold, functional mode, SS/TT/FF | 10 ps uncertainty | +22.2 / +14.1 / +1.9 ps | +22.2 / +12.2 / +2.0 ps | sign-off slack |
| setup and hold, shift mode, SS/TT/FF | 10 ns, 300 ps and 10 ps uncertainty | setup 5.21 ns; hold +16.4 / +14.1 / +1.9 ps | setup over 5.21 ns; hold +16.4 / +10.5 / +2.0 ps | sign-off slack |
| port buffers, slew, capacitance | a buffer at every switching port; Liberty limits | met | met | sign-off electrical |
| clock-pin slew at TT | 60 ps | 45.7 ps | 45.1 ps | sign-off clocks |
| port registers near the mean arrival | 5% of the period | clk_core 20.9 ps, clk_pp 22.4 ps (SS) | the same | sign-off clocks |
| clk_core insertion, all flops and SRAM pins | 350 ps | 319.5 ps (SS), 212.5 ps (FF); shift 320.3 / 212.8 ps | 319.5 / 212.4 ps; shift 320.3 / 212.7 ps | trunk report |
| clk_core skew, all flops and SRAM pins | 80 ps | 39.4 ps (SS), 33.2 ps (FF) | 39.4 / 33.1 ps | trunk report |
| clk_pp insertion | 350 ps | 310.7 ps (SS), 311.4 ps in shift mode | the same | trunk report |
| idle standard-cell power | 18% of full load, at SS | 16.6% (3.690 of 22.176 mW); 12.7% at TT | 16.4%; 12.5% at TT | idle power check |
| full-load power | goal: below release 1.0 (75.07 mW at TT) | 74.02 mW at TT | 73.97 mW | sign-off power and goals |
| standard-cell area | goal: below release 1.0 (11,358.6 um2) | 10,812.2 um2 | 10,789.9 um2 | sign-off placement and goals |
| SLVT share | 35% of cells | 7.28% | 6.49% | SLVT check |
| static IR drop | 3% per rail, 1 mW per SRAM | 2.13% (VDD), 2.40% (VSS), TT | 2.13% / 2.39% | sign-off ir |
| throughput, packets of 33 bytes or more | 1.0 beat a cycle | 1.0 | 1.0 | sign-off goals (workload run) |
| throughput, any packet mix | 1.0 beat a cycle | **missed**: 0.498 to 0.556 for one-beat packets in changing contexts, 0.512 for a random mix | the same | small_packets run; open |
| first-word latency | 24 cycles without contention for the packet's own links | 23 with seven other links starting in the 4 cycles before (21 with five); 19 in random traffic, 20 over seeds 1 to 200 (r28, again in r32); 23 proved in the read scheduler model | **missed**: 26 and 34 in the same start waves | sign-off goals (latency run); make eco_latency_seeds; make model |
| die area | 27,320 um2 (frozen outline) | 27,317 um2, 209.034 x 130.68 um | the same | sign-off goals |
| cells | about 50,000 placed (estimate); goal: at most 58,000 placed besides taps, fill and decap | 50,412 at synthesis; 57,618 in the final layout (queue depth 16) | 49,959; 57,417 | cell classes check |
| the ECO's size | goals: at most 1,500 cells added and 3,700 nets routed again | 1,307 added, 1,106 removed, 1 resized, 3,128 nets | | sign-off frozen and goals |
| scan | 24 chains of at most 1,000 | 24 chains, all shift | the same | scan shift check |
| DRC and LVS | clean | clean | clean | sign-off drc and lvs |

## Status

Release 1.3 is the latest release: the commit tagged `v1.3`. It changes one rule of the read scheduler, as a functional ECO on release 1.2's routed database: a new cell's start reads rank by a due cycle of their own, 5 and 7 cycles after the cell's first request, against the due cycles of current reads. Release 1.2 misses the first-word latency bound when cells of other links start in the few cycles before the packet's cell (26 and 34 cycles, design review DR-26), and the requirement counts that traffic inside the bound; release 1.3 gives 21 and 23 cycles there, and the read scheduler model proves 23. The 1.2 RTL and scripts are unchanged, so make still builds release 1.2. The RTL and testbench changes are patches in [eco/](eco), and `make functional_eco` synthesizes the patched copy, patches the routed 1.2 database and routes the changed nets ([runs/r27_functional_eco.rst](runs/r27_functional_eco.rst)). The rule was reviewed and model-checked before its RTL was built ([runs/r28_start_read_due.rst](runs/r28_start_read_due.rst)). The ECO's own sign-off configuration, [signoff/penistone_ftx_eco.toml](signoff/penistone_ftx_eco.toml), holds the same limits, a frozen table against the 1.2 database and the patch's own goals.

`make signoff` in a clean checkout of commit 76a6c59 (run r30) gave **SIGNOFF PASS** for release 1.2's configuration and for the ECO's, and every own check passed on both layouts; the ECO's configuration then passed the release bars on the same build (run r31), and make eco_check_handoff passed on its hand-off views. The ECO added 1,307 cells, removed 1,106, resized 1 and routed 3,128 nets again, with ports, pins, pin order, outline and clock tree frozen apart from its 24 new sinks. See [runs/r30_release_13.rst](runs/r30_release_13.rst). Releases 1.0, 1.1 and 1.2 stay at tags v1.0, v1.1 and v1.2.

The design is **not signed off against every target**: one requirement target stays missed, and no gearbox underrun is proved for all eight gearboxes (below).

Open items in [signoff/pending](signoff/pending):

- One beat a cycle for any packet mix. Packets of 32 bytes or less in changing contexts run at 0.498 to 0.556 beats a cycle (0.512 for a random mix): each needs a state read and a write-back of the single-port context memories and leaves as a padded 72-byte cell. Three designs were tried (specification, section Throughput); none passed 0.503 for a new context with every 32-byte packet.
- No underrun proved at eight gearboxes. The read bank model proves that no current read is granted late with up to five gearboxes in both banks under any link_ready pattern, and with six in both banks under the 1.3 rank with the sprayer's pick limit (runs/r32). Its late read at eight gearboxes (four start reads in one cycle) needs four picks in a cycle, where the sprayer makes two, so it is not one of the design. With the pick limit, seven and eight gearboxes are not decided: the induction steps fail from states in which the later reads of four or five new cells wait, their headers come in one cycle and other links make current reads through the crossing (the case that the specification's count leaves open), and such a state is not shown reachable. The bench's no-pause check and the underrun search (400 seeds, run again in r32) find none.

The sign-off command judges neither, so they do not show in its verdicts. The first-word latency row of release 1.2 (other links starting cells just before the packet's) is closed by release 1.3.

Weaknesses that stay listed:

- Hold at FF has 1.9 ps of margin in release 1.3 (2.0 in 1.2).
- The ECO's mutant draw (r30) leaves four survivors: 12 and 24 (clock-gate enables stuck open), 26 (the bank-1 round-robin term of link 0 against link 1) and 106 (bank 1's east data register loading in every cycle). Each rests on a written argument that no port can differ, backed by counts over the twelve runs, not by a proof (runs/r17).
- In release 1.2's configuration the start-rank mutant survived again in r30, because the start waves change the ranks of every link and the mutant changes link 0's alone. The start ties step of the backpressure run, written after the v1.3 tag and on main, catches it in the sign-off command's mutant check (27 of 30, runs/r17); it has not been through a whole sign-off run.
- The backpressure run failed at a spray-queue depth of 32 in every release up to 1.3, on a case that the bench set for 16 entries; the bench on main sets it from the depth, and all twelve runs pass at 16 and 32 (runs/r17). The released depth is 16.
- The latency bound excludes a cell outside the sprayer's four oldest queue entries, where the bench reaches 25 to 28 cycles (r28).
- A front sign-off run on main (r32) drew a mutant that survived and that no earlier draw held: 27, the read scheduler's round-robin term '!above_last[bank][link]' stuck at 1, which changes the order among reads of equal rank. No test or argument for it exists yet.
- The latency seeds and the underrun search on the patched copy ran again in r32 on main, whose RTL and patches are those of v1.3, with r28's figures; they were not part of the r30 sign-off run.

Main holds, after the tag v1.3, the bench steps above and the read bank model's later rounds, the last with the sprayer's pick limit (runs/r32_underrun_picks.rst); the RTL, constraints and flow are those of v1.3.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker rumur, the property checker sby with Yosys and ABC, and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: the front-end sign-off checks (lock, design, testbench, mutants), the flow through placement with its constraint and supply checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. It ends with a line of passed and failed counts. |
| `make finish` | Synthesis, floorplan, placement, clock tree, routing and the final layout with its GDS, in `build/flow/` |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlist, constraints for each mode at each corner with the port delays as numbers, a note on the shift mode, and the trunk reports of both modes at SS and FF |
| `make check_handoff` | Each view against the block: the abstract against the GDS, each corner's timing model against the flat netlist, each hand-off constraint file against the block's own constraints, and the integration notes' pin tables against the abstract; each comparison also runs on copies with known faults, which must fail |
| `make signoff` | Every result again from nothing, the sign-off run, which writes its figures to runs/signoff.csv, and the project's own checks on the final layout |
| `make model` | The formal models of the packer and of the read scheduler (outside CI) |
| `make latency_seeds` | The latency run over seeds 1 to 200, with the largest first-word latency and its case (outside CI) |
| `make underrun_search` | A search for a gearbox underrun on the egress alone, 400 seeds (outside CI) |
| `make buffer_owner_check` | The twelve testbench runs with a bound check that no cell-buffer read meets the next owner's write (outside CI) |
| `make -f tools/sim.mk bench` | The twelve testbench runs in Verilator; the other targets of tools/sim.mk run them in the four-state simulator, at queue depths 16 and 32, and the latency run from random power-up states |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

The functional ECO of release 1.3 (the patches in eco/, flow/functional_eco.mk and flow/functional_eco.tcl, scripts/eco_patch.py and scripts/eco_design.py, and its sign-off configuration signoff/penistone_ftx_eco.toml) runs at the tag v1.3 (commit 29af174), where `make functional_eco`, `make eco_handoff` and `make eco_bench` build it on the layout of release 1.2. The sources on main hold its change, so none of these files is part of the build or of CI.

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
