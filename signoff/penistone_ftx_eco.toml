include = "signoff/penistone_ftx.limits.toml"
name = "penistone_ftx_eco"
design = "$eco/design.json"

# the ECO's build folder (make's ECO_DIR)
[vars]
eco = "build/eco"

# release 1.3: the functional patch in eco/ on the routed layout of release 1.2
[files]
synth = "$eco/flow/synth/penistone_ftx.v"
def = "$eco/flow/final/penistone_ftx.def"
gds = "$eco/flow/final/penistone_ftx.gds"

[frozen]
start = "build/flow/final/penistone_ftx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_egress.u_read_sched.start_age*"]
reason = "the patch changes the read scheduler's logic alone, so the block's ports, pin shapes and order, outline and clock tree are those of release 1.2; the patch's 24 new registers (the start-read due counters) are added sinks of the clock leaf of the register beside them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# goals of the patch: the bars of release 1.2 held, and a patch of the size derived in the record of the ECO
[[goal]]
figure = "cell_area_um2"
max = 11358

[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "setup_slack_ns"
min = 0.050

# the patch's size, derived in its run record (runs, r27): the 1,238 cells that the patched RTL's synthesis adds, with
# a fifth more for the repair of the patch and the patching stage's hold repair, and the nets that the built patch
# routed again (3,333) with a tenth more
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "nets_rerouted"
max = 3700

# scan flops are swapped and stitched after the floorplan; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement, and functional mode holds scan_en and scan_mode at 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pp_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pp_n", "rst_reg_n"]
modes = ["shift"]
reason = "the resets are held still through a shift, and their synchronizers then run on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bus_req*"]
reason = "register request level from clk_reg, synchronized by two flops in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.bus_ack*"]
reason = "register acknowledge level from clk_core, synchronized by two flops in the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bus_write*", "u_reg_bridge.bus_addr*", "u_reg_bridge.bus_wdata*"]
reason = "held stable while bus_req is high; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.bus_rdata*"]
reason = "loaded at the edge at which bus_ack rises and held while it is high; the bridge copies it after its synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register addresses are of 32-bit words, so byte address bits 1:0 are ignored, and no writable register field lies above bit 15"
