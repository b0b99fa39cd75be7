{
  "top": "clos_im",
  "files": [
    "rtl/clos_im_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/ingress_port.sv",
    "rtl/label_table.sv",
    "rtl/queue_manager.sv",
    "rtl/request_grant.sv",
    "rtl/match_arbiter.sv",
    "rtl/read_crossbar.sv",
    "rtl/egress_port.sv",
    "rtl/stats_counters.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/clos_im.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clos_im_tb",
    "files": [
      "tb/clos_im_model_pkg.sv",
      "tb/clos_im_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=capacity",
      "+test=errors",
      "+test=framing",
      "+test=label_rewrite",
      "+test=stored_fault",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=collisions",
      "+test=counters",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/clos_im_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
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
