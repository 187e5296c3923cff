{
  "top": "wolffish_pre",
  "files": [
    "rtl/pre_clock_gate.sv",
    "rtl/pre_rf128x64.sv",
    "rtl/pre_sketch_crc.sv",
    "rtl/pre_sketch_min_tree.sv",
    "rtl/pre_sketch_regs.sv",
    "rtl/pre_sketch_row.sv",
    "rtl/pre_sketch_centre.sv",
    "rtl/pre_sketch.sv",
    "rtl/pre_sync_cell.sv",
    "rtl/pre_ram256x64.sv",
    "rtl/pre_reset_ctrl.sv",
    "rtl/pre_ingress.sv",
    "rtl/pre_report_write.sv",
    "rtl/pre_report_read.sv",
    "rtl/pre_report_fifo.sv",
    "rtl/pre_issue.sv",
    "rtl/pre_config.sv",
    "rtl/pre_tenant.sv",
    "rtl/pre_score.sv",
    "rtl/wolffish_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rpt",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rpt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wolffish_pre_tb",
    "files": [
      "model/pre_model_pkg.sv",
      "tb/wolffish_pre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=collide",
      "+test=config",
      "+test=clear",
      "+test=rst_core",
      "+test=rst_rpt +verilator+rand+reset+2 +verilator+seed+33",
      "+test=random +seed=1",
      "+test=flush +seed=1",
      "+test=flush +seed=3",
      "+test=flush +seed=6",
      "+test=flush +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pre_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pre_sketch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wolffish_pre/config.mk",
    "sdc": [
      "constraints/wolffish_pre.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}