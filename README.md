# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

## Targets

Figures from the whole sign-off run r25 on the layout of commit e17204a (release 1.2), built again from nothing by `make signoff` in a clean checkout, at SS 0.63 V 100 C with 5% OCV unless a corner is named. SRAM timing and power rest on the typical-only SRAM views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, functional setup | 1.0 GHz, 30 ps uncertainty; goal of releases 1.1 and 1.2 +50 ps at SS | +61.3 ps (TT +184.6, FF +233.5) | sign-off slack and goals, r25 |
| clk_pp, functional setup | 1.1 GHz, 27.27 ps uncertainty | met | sign-off slack, r25 |
| hold, functional mode, SS/TT/FF | 10 ps uncertainty | +22.2 / +12.2 / +2.0 ps | sign-off slack, r25 |
| setup and hold, shift mode, SS/TT/FF | 10 ns, 300 ps and 10 ps uncertainty | setup over 5.21 ns; hold +16.4 / +10.5 / +2.0 ps | sign-off slack, r25 |
| port buffers, slew, capacitance | a buffer at every switching port; Liberty limits | met | sign-off electrical, r25 |
| clock-pin slew at TT | 60 ps | 45.1 ps | sign-off clocks, r25 |
| port registers near the mean arrival | 5% of the period | clk_core 20.9 ps, clk_pp 22.4 ps (SS) | sign-off clocks, r25 |
| clk_core insertion, all flops and SRAM pins | 350 ps | 319.5 ps (SS), 212.4 ps (FF); shift mode 320.3 / 212.7 ps | trunk report, r25 |
| clk_core skew, all flops and SRAM pins | 80 ps | 39.4 ps (SS), 33.1 ps (FF), the same in shift mode | trunk report, r25 |
| clk_pp insertion | 350 ps | 310.7 ps (SS), 311.4 ps in shift mode | trunk report, r25 |
| idle standard-cell power | 18% of full load, at SS | 16.4% (3.623 of 22.088 mW); 12.5% at TT | idle power check, r25 |
| full-load power | goal of releases 1.1 and 1.2: below release 1.0 (75.07 mW at TT) | 73.97 mW at TT; 22.088 mW of standard cells at SS | sign-off power and goals; idle power check, r25 |
| standard-cell area | goal: below release 1.0 (11,358.6 um2) | 10,789.9 um2 | sign-off placement and goals, r25 |
| SLVT share | 35% of cells | 6.49% | SLVT check, r25 |
| static IR drop | 3% per rail, 1 mW per SRAM | 2.13% (VDD), 2.39% (VSS), TT | sign-off ir, r25 |
| throughput, packets of 33 bytes or more | 1.0 beat a cycle | 1.0 | sign-off goals (workload run), r25 |
| throughput, any packet mix | 1.0 beat a cycle | **missed**: 0.498 to 0.556 for one-beat packets in changing contexts, 0.512 for a random mix | small_packets run; open |
| first-word latency | 24 cycles without contention | 19 in the bench, random traffic on the other links included; 20 over seeds 1 to 200; **26 in a model** with five other links starting cells at once, which the specification counts as contention | sign-off goals (latency run), r25; make latency_seeds; open |
| die area | 27,320 um2 (frozen outline) | 27,317 um2, 209.034 x 130.68 um | sign-off goals, r25 |
| cells | about 50,000 placed (estimate); goal: at most 58,000 placed besides taps, fill and decap | 49,959 at synthesis; 57,417 in the final layout (queue depth 16, the lowest accepted) | cell classes check, r25 |
| scan | 24 chains of at most 1,000 | 24 chains, all shift | scan shift check, r25 |
| DRC and LVS | clean | clean | sign-off drc and lvs, r25 |

## Status

Release 1.2 is the commit tagged `v1.2`, whose layout is that of commit e17204a, built by `make signoff` in a clean checkout in run r25. It changes one rule of the RTL against release 1.1: the cell buffer's read scheduler ranks a new cell's two start reads on an idle link as a current read with 8 words in hand, because a latency run with random traffic on the other links found 27 cycles against the 24-cycle bound (runs/r18). The layout was built again, and three faults of the flow that only this layout showed were mended at their cause: the clk_pp port buffer made a delay cell, markers at the SRAM pin columns that routing never cleared, and slew at SS after the patching stage ([runs/r24_layout_1_2.rst](runs/r24_layout_1_2.rst)).

The sign-off command gave **SIGNOFF PASS** on it in the whole run of `make signoff` (run r25, 28 checks passed, every own check passed) and with the release bars (run r26, 29 checks passed, every recorded figure within the record check's bounds); see [runs/r25_release.rst](runs/r25_release.rst), which also compares release 1.1 with 1.2.

What changed in verification since 1.1:

| Item | Result | Record |
|---|---|---|
| mutants that survived 1.1 | 11 and 108 caught by new tests; 1, 12, 24 and 110 argued to change no port | runs/r17 |
| first-word latency in random traffic | 27 cycles on the 1.1 scheduler; 20 with start reads ranked, over 200 seeds (`make latency_seeds`) | runs/r18 |
| gearbox underrun | a bench check on every link in every run; the counting argument closes all but one case; `make underrun_search` finds none | runs/r19 |
| review of the two-bank read | four findings, one (odd-beat backlogs drain below line rate) with a new backpressure case; the buffer's read ownership checked by `make buffer_owner_check` | runs/r22, r23 |
| one beat a cycle for short packets | two further designs built and measured as trial patches: 1.0 for two contexts in turn at best, 0.50 for a new context with every 32-byte packet in all three | runs/r20, r21 |

The block is nevertheless **not signed off against every target of the requirements**. Two items stay open in [signoff/pending](signoff/pending):

- One beat a cycle for any packet mix. Packets of 32 bytes or less in changing contexts run at 0.498 to 0.556 beats a cycle (0.512 for a random mix): each needs a state read and a write-back of the single-port context memories and leaves as a padded 72-byte cell. Three designs were tried (specification, section Throughput); none passed 0.503 for a new context with every 32-byte packet.
- First-word latency when cells of other links start in the same few cycles. A model of the read scheduler's written rules gives 26 cycles with five other links starting in the 4 cycles before the packet's cell. The specification counts such starts as contention, which the requirement's bound excludes; a fix that orders start reads by their own due cycle (23 cycles in the model) is not built.

After the release, the backpressure run gained a step (start waves of seven links beside a starting cell) that kills the one new survivor of release 1.2's mutant draw, the rank of the start reads (runs/r17, section Release 1.2 draw). It is on main after the tag and has not been through the sign-off command's mutant check.

The sign-off command judges neither open item, so they do not show in its verdicts. Weaknesses that stay listed: the underrun argument leaves five or six headers taken in one cycle unproved (the search reaches it with no margin); hold at FF has 2.0 ps of margin; the pin-column keep-out has routed this layout alone; mutants 1, 12, 24 and 110 of 1.1 rest on arguments, not proofs.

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
| `make latency_seeds` | The latency run over seeds 1 to 200, with the largest first-word latency and its case (outside CI) |
| `make underrun_search` | A search for a gearbox underrun on the egress alone, 400 seeds (outside CI) |
| `make buffer_owner_check` | The twelve testbench runs with a bound check that no cell-buffer read meets the next owner's write (outside CI) |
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
