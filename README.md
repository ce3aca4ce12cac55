# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

## Targets

Figures of release 1.5 from run r35, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit 179eddc, and of release 1.4 from run r33, at SS 0.63 V 100 C with 5% OCV unless a corner is named. SRAM timing and power rest on the typical-only SRAM views and are estimates.

| Target | Limit | Release 1.5 (r35) | Release 1.4 (r33) | Source |
|---|---|---|---|---|
| clk_core, functional setup | 1.0 GHz, 30 ps uncertainty; goal +50 ps at SS | +59.8 ps (TT +165.4, FF +222.8) | +54.8 ps (TT +164.2, FF +220.2) | sign-off slack and goals |
| clk_pp, functional setup | 1.1 GHz, 27.27 ps uncertainty | met | met | sign-off slack |
| hold, functional mode, SS/TT/FF | 10 ps uncertainty | +15.7 / +13.7 / +6.4 ps | +15.6 / +8.4 / +2.2 ps | sign-off slack |
| setup and hold, shift mode, SS/TT/FF | 10 ns, 300 ps and 10 ps uncertainty | setup 5.00 ns; hold +15.7 / +13.7 / +6.4 ps | setup 5.00 ns; hold +15.6 / +8.4 / +2.2 ps | sign-off slack |
| port buffers, slew, capacitance | a buffer at every switching port; Liberty limits | met | met | sign-off electrical |
| clock-pin slew at TT | 60 ps | 38.6 ps | 38.6 ps | sign-off clocks |
| port registers near the mean arrival | 5% of the period | clk_core 17.7 ps, clk_pp 21.3 ps (SS) | clk_core 17.7 ps, clk_pp 21.3 ps (SS) | sign-off clocks |
| clk_core insertion, all flops and SRAM pins | 350 ps | 329.8 ps (SS), 215.0 ps (FF); shift 330.4 / 215.3 ps | 329.8 / 215.0 ps; shift 330.4 / 215.3 ps | trunk report |
| clk_core skew, all flops and SRAM pins | 80 ps | 46.2 ps (SS), 34.4 ps (FF) | 46.3 / 34.4 ps | trunk report |
| clk_pp insertion | 350 ps | 295.1 ps (SS), 296.1 ps in shift mode | 295.1 / 296.1 ps | trunk report |
| idle standard-cell power | 18% of full load, at SS | 16.2% (3.609 of 22.317 mW); 12.4% at TT | 16.2% (3.604 of 22.269 mW); 12.4% at TT | idle power check |
| full-load power | goal: below release 1.0 (75.07 mW at TT) | 74.00 mW at TT | 73.97 mW at TT | sign-off power and goals |
| standard-cell area | goal: below release 1.0 (11,358.6 um2) | 10,795.2 um2 | 10,772.6 um2 | sign-off placement and goals |
| SLVT share | 35% of cells | 6.51% | 6.52% | SLVT check |
| static IR drop | 3% per rail, 1 mW per SRAM | 2.12% (VDD), 2.39% (VSS), TT | the same | sign-off ir |
| throughput, packets of 33 bytes or more | 1.0 beat a cycle | 1.0 | 1.0 | sign-off goals (workload run) |
| throughput, any packet mix | 1.0 beat a cycle | **missed**: 0.498 to 0.556 for one-beat packets in changing contexts, 0.512 for a random mix | the same | small_packets run; open |
| first-word latency | 24 cycles without contention for the packet's own links | 23 with seven other links starting in the 4 cycles before (21 with five); 22 for a link's first cell after power-up or a core reset that cut a cell; 19 in random traffic; 20 over seeds 1 to 200 and 23 proved in the read scheduler model, both run on the same RTL for release 1.4 | the same | sign-off goals (latency run); reset_core run; make latency_seeds; make model |
| die area | 27,320 um2 (frozen outline) | 27,317 um2, 209.034 x 130.68 um | the same | sign-off goals |
| cells | about 50,000 placed (estimate); goal: at most 58,000 placed besides taps, fill and decap | 49,875 at synthesis; 57,399 in the final layout (queue depth 16) | 49,875; 57,019 | cell classes check |
| scan | 24 chains of at most 1,000 | 24 chains, all shift | the same | scan shift check |
| DRC and LVS | clean | clean | clean | sign-off drc and lvs |

## Status

Release 1.5 is the latest release: the commit tagged `v1.5`, whose layout is that of commit 179eddc. Releases 1.0 to 1.4 stay at tags v1.0 to v1.4. Release 1.5 has the RTL, pins and outline of release 1.4; its layout is new from routing on, since the patching stage now repairs hold at FF to 10 ps, and sign-off's hold slack at FF is 6.4 ps (2.2 in release 1.4). A top built on release 1.4 takes in no change at the ports and reads the new hand-off views. A top built on release 1.3 takes in release 1.4's three changes, which the integration notes list: the first-word bound also holds for a link's first cell after power-up or a core reset that cut a cell (22 cycles there), reg_ack falls with reg_req across a core reset without the access being performed again, and CREDIT_ERRORS counts every return at a count of 255; pins moved along their edges in release 1.4.

`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit 179eddc (run r35) built the layout from nothing and gave **SIGNOFF PASS** with the release bars (29 passed, record 33 of 33 against release 1.4's figures), and all eight own checks passed. `make ci` through .ci/run with an empty HOME in a fresh clone of the same commit gave 5 passed, 0 failed. A record run of the sign-off command on the same build (**SIGNOFF PASS**, 28 passed) then wrote release 1.5's figures to runs/signoff.csv. Record: [runs/r35_release_15.rst](runs/r35_release_15.rst).

After the tag, main adds one testbench check and no RTL change: every STATUS read fails when a bit outside the register's three fields is set, which the register map says read 0 (runs/r36_status_bits.rst).

The design is **not signed off against every target**: one requirement target stays missed, and no gearbox underrun is proved for all eight gearboxes (below).

Open items in [signoff/pending](signoff/pending):

- One beat a cycle for any packet mix. Packets of 32 bytes or less in changing contexts run at 0.498 to 0.556 beats a cycle (0.512 for a random mix): each needs a state read and a write-back of the single-port context memories and leaves as a padded 72-byte cell. Three designs were tried (specification, section Throughput); none passed 0.503 for a new context with every 32-byte packet.
- No underrun proved at eight gearboxes. The read bank model proves that no current read is granted late with up to five gearboxes in both banks under any link_ready pattern, and with six in both banks under the start-read rank with the sprayer's pick limit (runs/r32). Its late read at eight gearboxes (four start reads in one cycle) needs four picks in a cycle, where the sprayer makes two, so it is not one of the design. With the pick limit, seven and eight gearboxes are not decided: the induction steps fail from states in which the later reads of four or five new cells wait, their headers come in one cycle and other links make current reads through the crossing (the case that the specification's count leaves open), and such a state is not shown reachable. The bench's no-pause check (in the sign-off's bench runs, r35 too) and the underrun search on the same RTL (400 seeds, r33) find none.
- The hand-off timing models fail the project's comparison with the flat block at two ports: link2_ready's hold time is 5.70 ps (SS), 3.69 ps (TT) and 2.92 ps (FF) above the flat block's on a rising input, and link3_ready's 5.15 ps (SS) and 3.42 ps (TT), against 2 ps allowed, so `make check_handoff` fails. The cause lies in the place-and-route tool: a model that its writer makes in the very session in which its timer reads the flat block differs alike, the two agree on every figure without parasitics, and the extra hold time sits on the word-cursor flops of gearboxes 2 and 3, with ideal clocks too (`make model_session`, runs/r35); why was not found. Release 1.4's difference had gone with the wire resistance of link 2's gated clock tree (runs/r34), but release 1.5's stays with no wire resistance at all. The open timer's model writer, tried as a stand-in on release 1.4, failed the comparison at 6,052 figures, so the hand-off keeps the tool's models, which are pessimistic at these ports (they ask the top for more hold time than the block needs). The abstract, the hand-off constraints and the pin tables agree (r35).

The sign-off command judges none of these, so they do not show in its verdicts.

Weaknesses that stay listed:

- Hold at FF has 6.4 ps of margin in both modes, which covers the 4 to 6 ps by which a top's flat timing has read hold inside other ASAP7 blocks worse than the blocks alone; the flow's extraction reads shift-mode hold at FF at 3.9 ps in the hand-off comparison, where its patching stage read 10.0 ps and sign-off 6.4 ps (r35), and why was not looked into. Functional setup at SS is 59.8 ps against the goal of 50.
- The mutant draw of the r35 release run leaves survivors 12 and 24 (clock-gate enables stuck open) and 26 over all modules, and 111 in control logic, as the release bars of release 1.4 did; each rests on a written argument that no port can differ (runs/r17), not on a proof. Survivor 26, the read scheduler's round-robin term '!above_last[bank][link]' stuck at 1, is bank 1's term for link 0 against link 1 in the command's mutated netlist, which argument A covers: before bank 1's first grant after a reset no two bank 1 requests meet, and after it link 0 is never above the pointer. A bench step (reset_core, link 0 paired with each other link after a core reset) kills the same term in bank 0 for links 2 to 7, which the draw did not hold.
- The latency bound excludes a cell outside the sprayer's four oldest queue entries, where the bench reaches 25 to 28 cycles (r28).
- The released spray-queue depth is 16; the twelve runs also pass at 32 (make -f tools/sim.mk queue_depth on the same RTL, r33).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker rumur, the property checker sby with Yosys and ABC, and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: the front-end sign-off checks (lock, design, testbench, mutants), the flow through placement with its constraint and supply checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. It ends with a line of passed and failed counts. |
| `make finish` | Synthesis, floorplan, placement, clock tree, routing and the final layout with its GDS, in `build/flow/` |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlist, constraints for each mode at each corner with the port delays as numbers, a note on the shift mode, and the trunk reports of both modes at SS and FF |
| `make check_handoff` | Each view against the block: the abstract against the GDS, each corner's timing model against the flat netlist, each hand-off constraint file against the block's own constraints, and the integration notes' pin tables against the abstract; each comparison also runs on copies with known faults, which must fail |
| `make model_probe NETS=...` | A probe of the timing models on the hand-off views: the model written again with the matching nets' resistances scaled in a copy of the parasitics, and compared with the flat block on that copy (outside CI) |
| `make model_session PORTS=... CHANGE=...` | A probe of the timing models: one timing session on the flat block with an optional change in Tcl, which gives the hold figure of each named input with the endpoint that sets it and writes the model in the same session, with both figures side by side (outside CI) |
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
