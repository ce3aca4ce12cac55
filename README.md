# PENISTONE-FTX

PENISTONE-FTX is the fabric cell packer and link sprayer of a VOQ line card. It takes the traffic manager's packet stream at one 32-byte beat a cycle (256 Gb/s at 1.0 GHz), packs the bytes of each of 256 packing contexts into cells of 64 to 256 bytes behind an 8-byte header with a per-context sequence number, and sprays the cells over eight 64-bit fabric links by reachability, credit and round robin. A 544-bit descriptor bus of the packet processor passes through the outline in two clk_pp stages. The block is one flat ASAP7 design with 12 SRAM macros and a planned clk_core trunk with nine regional clock gates.

![Layout](runs/layout.png)

__TARGETS__

## Status

__STATUS__

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker rumur, and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: the front-end sign-off checks (lock, design, testbench, mutants), the flow through placement with its constraint and supply checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. It ends with a line of passed and failed counts. |
| `make finish` | Synthesis, floorplan, placement, clock tree, routing and the final layout with its GDS, in `build/flow/` |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for both modes, trunk report |
| `make signoff` | Every result again from nothing, then the whole sign-off run and the project's own checks |
| `make model` | The Murphi models of the packer pipeline and of the messages (outside CI) |
| `make -f tools/sim.mk bench` | The twelve testbench runs in Verilator; `bench_poppy` runs them in the four-state simulator, `queue_depth` at depths 16 and 32 |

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
