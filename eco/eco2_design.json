{
  "top": "clos_im",
  "files": [
    "build/eco2/src/rtl/clos_im_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_bank.sv",
    "build/eco2/src/rtl/ingress_port.sv",
    "build/eco2/src/rtl/label_table.sv",
    "build/eco2/src/rtl/queue_manager.sv",
    "build/eco2/src/rtl/request_grant.sv",
    "build/eco2/src/rtl/match_arbiter.sv",
    "build/eco2/src/rtl/read_crossbar.sv",
    "build/eco2/src/rtl/egress_port.sv",
    "build/eco2/src/rtl/stats_counters.sv",
    "build/eco2/src/rtl/reg_port.sv",
    "build/eco2/src/rtl/reg_bridge.sv",
    "build/eco2/src/rtl/clos_im.sv"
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
      "build/eco2/src/tb/clos_im_model_pkg.sv",
      "build/eco2/src/tb/clos_im_tb.sv"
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
  "model": "build/eco2/src/tb/clos_im_model_pkg.sv",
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
