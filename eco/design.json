{
  "top": "clos_im",
  "files": [
    "build/eco/src/rtl/clos_im_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_bank.sv",
    "build/eco/src/rtl/ingress_port.sv",
    "build/eco/src/rtl/label_table.sv",
    "build/eco/src/rtl/queue_manager.sv",
    "build/eco/src/rtl/request_grant.sv",
    "build/eco/src/rtl/match_arbiter.sv",
    "build/eco/src/rtl/read_crossbar.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/stats_counters.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_bridge.sv",
    "build/eco/src/rtl/clos_im.sv"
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
      "build/eco/src/tb/clos_im_model_pkg.sv",
      "build/eco/src/tb/clos_im_tb.sv"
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
  "model": "build/eco/src/tb/clos_im_model_pkg.sv",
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
