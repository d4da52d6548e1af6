{
  "top": "spree_oc_w32",
  "files": [
    "build/w32/rtl/clock_gate.sv",
    "build/w32/rtl/sync_cell.sv",
    "build/w32/rtl/reset_sync.sv",
    "build/w32/rtl/rf_sram_256.sv",
    "build/w32/rtl/issue_buffer.sv",
    "build/w32/rtl/load_buffer.sv",
    "build/w32/rtl/alu_wb_register.sv",
    "build/w32/rtl/cfg_port.sv",
    "build/w32/rtl/cfg_registers.sv",
    "build/w32/rtl/budget_scoreboard.sv",
    "build/w32/rtl/bank_arbiter.sv",
    "build/w32/rtl/operand_crossbar.sv",
    "build/w32/rtl/operand_collector.sv",
    "build/w32/rtl/dispatch_stage.sv",
    "build/w32/rtl/spree_oc_w32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spree_oc_tb",
    "files": [
      "tb/spree_oc_tb_pkg.sv",
      "tb/spree_oc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=conflicts",
      "+test=partial",
      "+test=hazards",
      "+test=loads",
      "+test=cfg",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=scan_shift"
    ],
    "defines": [
      "SPREE_OC_W32"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spree_oc_model/pipeline.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/spree_oc_w32_800_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
