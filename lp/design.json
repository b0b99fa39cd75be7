{
  "top": "clos_im",
  "files": [
    "build/lp/src/rtl/clos_im_pkg.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sync_cell.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/sram_bank.sv",
    "build/lp/src/rtl/ingress_port.sv",
    "build/lp/src/rtl/label_table.sv",
    "build/lp/src/rtl/queue_manager.sv",
    "build/lp/src/rtl/request_grant.sv",
    "build/lp/src/rtl/match_arbiter.sv",
    "build/lp/src/rtl/read_crossbar.sv",
    "build/lp/src/rtl/egress_port.sv",
    "build/lp/src/rtl/stats_counters.sv",
    "build/lp/src/rtl/reg_port.sv",
    "build/lp/src/rtl/reg_bridge.sv",
    "build/lp/src/rtl/clos_im.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "build/lp/src/tb/clos_im_model_pkg.sv",
      "build/lp/src/tb/clos_im_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +period_ns=11.111 +exact_period",
      "+test=latency +period_ns=11.111 +exact_period",
      "+test=capacity +period_ns=11.111 +exact_period",
      "+test=errors +period_ns=11.111 +exact_period",
      "+test=framing +period_ns=11.111 +exact_period",
      "+test=label_rewrite +period_ns=11.111 +exact_period",
      "+test=stored_fault +period_ns=11.111 +exact_period",
      "+test=core_reset +period_ns=11.111 +exact_period",
      "+test=reg_reset +period_ns=11.111 +exact_period",
      "+test=collisions +period_ns=11.111 +exact_period",
      "+test=counters +period_ns=11.111 +exact_period",
      "+test=random +seed=1 +period_ns=11.111 +exact_period"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/tb/clos_im_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/90mhz/func.sdc"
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
