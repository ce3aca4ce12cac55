{
  "top": "penistone_ftx",
  "files": [
    "rtl/ftx_pkg.sv",
    "rtl/ftx_clock_mux.sv",
    "rtl/ftx_clock_gate.sv",
    "rtl/ftx_region_gate.sv",
    "rtl/ftx_sync_2ff.sv",
    "rtl/ftx_reset_sync.sv",
    "rtl/ftx_sram_256x64.sv",
    "rtl/ftx_sram_256x128.sv",
    "rtl/ftx_regfile_128x64.sv",
    "rtl/penistone_ftx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_pp", "period_ns": 0.90909, "target_ns": 0.90909},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_pp_n", "active": "low", "sync": true},
    {"port": "rst_reg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "penistone_ftx_tb",
    "files": ["tb/penistone_ftx_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftx_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
