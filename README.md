# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

## Targets

Figures from the layout of commit 8307191 (run r05), at SS 0.63 V 100 C with 5% OCV unless a corner is named. SRAM timing and power rest on the typical-only SRAM views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, functional setup at SS | 1.0 GHz, 30 ps uncertainty | +82.4 ps | sign-off slack, r05 |
| clk_pp, functional setup at SS | 1.1 GHz, 27.27 ps uncertainty | met | sign-off slack, r05 |
| hold, functional mode, SS/TT/FF | 10 ps uncertainty | met | sign-off slack, r05 |
| hold, shift mode, FF and TT | 10 ps uncertainty | missed in r05 (-9.7 ps on 18 scan inputs at FF); met after the ECO stage | sign-off slack, r05 and r06 |
| port buffers | a buffer at every switching port | missed in r05 at link2_ready, whose buffer a repair removed; met after the ECO stage | sign-off electrical, r05 and r06 |
| clock pin slew at TT | 60 ps | missed: 94 ps on 124 pins behind the dequeue beat register's gates | sign-off clocks, r05; open |
| clk_pp port registers near the mean arrival | 5% of the period | missed: pp_out_valid and stage1_valid 124 ps early at SS | sign-off clocks, r05; open |
| clk_core insertion, all flops and SRAM pins | 350 ps | 320.6 ps (SS), 209.3 ps (FF) | trunk report, r05 |
| clk_core skew, all flops and SRAM pins | 80 ps | 40.8 ps (SS), 33.7 ps (FF) | trunk report, r05 |
| clk_pp insertion | 350 ps | 290.8 ps (SS) | trunk report, r05 |
| idle standard-cell power | 18% of full load | 17.9% (5.085 of 28.372 mW, TT) | idle power script, r05 |
| SLVT share | 35% of cells | 4.12% | SLVT script, r05 |
| static IR drop | 3% per rail, 1 mW per SRAM | 1.99% (VDD), 2.03% (VSS), TT, fed over the M9 pin straps | sign-off ir, r05 |
| throughput | 1.0 beat a cycle | 1.0000 | testbench workload run |
| first-word latency | 24 cycles | 20 | testbench latency run |
| placed cells | about 50,000 | 58,598 standard cells besides 5,882 taps (queue depth 16, the lowest accepted) | utilization script, r05 |
| scan | 24 chains of at most 1,000 | 24 chains, 67 to 671 flops, all shift | scan shift script, r05 |
| DRC and LVS | clean | DRC: no marker beyond the rules that stock blocks break (59 of 294 windows checked); LVS: clean | sign-off drc and lvs, r05 |


## Status

The design is **not signed off**. The last whole sign-off run (r05) ended SIGNOFF FAIL, with 25 checks passed and three failed (slack, clocks, electrical); its misses and every other open item stand in [signoff/pending](signoff/pending) with their figures. Since that run, a scripted ECO stage on the routed layout buffers every port that reached logic directly and repairs shift-mode hold on extracted wires. Sign-off's slack and electrical checks then passed on its layout (r06), but no whole sign-off has run on it yet. The clock slew and clk_pp port-register misses are not fixed.

Known limits of the design, all in the specification: packets of 32 bytes or less in alternating contexts run at about half rate (0.557 beats a cycle measured), outside the throughput guarantee; a packet that starts a cell late in a long burst of its own context, with the buffer read port busy with earlier cells of that burst, can exceed the 24-cycle bound (25 cycles seen), which the specification counts as read-port contention.


## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker rumur, and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: the front-end sign-off checks (lock, design, testbench, mutants), the flow through placement with its constraint and supply checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. It ends with a line of passed and failed counts. |
| `make finish` | Synthesis, floorplan, placement, clock tree, routing and the final layout with its GDS, in `build/flow/` |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for both modes, trunk report |
| `make signoff` | Every result again from nothing, then the whole sign-off run and the project's own checks |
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
