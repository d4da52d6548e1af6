{
  "top": "spree_oc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_sram.sv",
    "rtl/issue_buffer.sv",
    "rtl/load_buffer.sv",
    "rtl/alu_wb_register.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_registers.sv",
    "rtl/budget_scoreboard.sv",
    "rtl/bank_arbiter.sv",
    "rtl/operand_crossbar.sv",
    "rtl/operand_collector.sv",
    "rtl/dispatch_stage.sv",
    "rtl/spree_oc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.066,
      "target_ns": 1.066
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spree_oc_model/pipeline.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/spree_oc_938_func.sdc"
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
