{
  "top": "penistone_ftx",
  "files": [
    "rtl/ftx_pkg.sv",
    "rtl/ftx_cell_buffer.sv",
    "rtl/ftx_clock_gate.sv",
    "rtl/ftx_clock_mux.sv",
    "rtl/ftx_dequeue.sv",
    "rtl/ftx_desc_stages.sv",
    "rtl/ftx_egress.sv",
    "rtl/ftx_gearbox.sv",
    "rtl/ftx_pack_aligner.sv",
    "rtl/ftx_pack_flush.sv",
    "rtl/ftx_pack_writeback.sv",
    "rtl/ftx_packer.sv",
    "rtl/ftx_read_sched.sv",
    "rtl/ftx_reg_bridge.sv",
    "rtl/ftx_reg_file.sv",
    "rtl/ftx_regfile_128x64.sv",
    "rtl/ftx_region_gate.sv",
    "rtl/ftx_reset_sync.sv",
    "rtl/ftx_spray.sv",
    "rtl/ftx_spray_close.sv",
    "rtl/ftx_spray_credit.sv",
    "rtl/ftx_spray_pick.sv",
    "rtl/ftx_spray_queue.sv",
    "rtl/ftx_sram_256x128.sv",
    "rtl/ftx_sram_256x64.sv",
    "rtl/ftx_sync_2ff.sv",
    "rtl/penistone_ftx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pp",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pp_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "penistone_ftx_tb",
    "files": [
      "tb/penistone_ftx_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_pp",
      "+test=reset_reg",
      "+test=gaps",
      "+test=backpressure",
      "+test=link_toggle",
      "+test=flush",
      "+test=small_packets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftx_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
