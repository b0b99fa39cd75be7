# ----------------------------------------------------------------------------
# clos_im_90mhz_lp.toml  Sign-off configuration of release 2.2
# ----------------------------------------------------------------------------

include = ["signoff/clos_im_90mhz_lp.limits.toml", "signoff/clos_im.90mhz.toml", "signoff/clos_im.shared.toml", "signoff/clos_im.sram_input_limit.toml"]
name    = "clos_im_90mhz_lp"
design  = "lp/design.json"

[files]
synth = "build/lp/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/90mhz_lp/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/90mhz_lp/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in for the layout of release 2.1
# ----------------------------------------------------------------------------
# Release 2.2 is a new base layout that drops in where release 2.0's (and
# 2.1's, which keeps 2.0's pins and outline) stands. The supply straps are
# compared with those of release 2.0 by the project's own check of the
# abstract, since this comparison covers signal pins only.

[frozen]
start  = "build/flow/results/sky130hd/clos_im/90mhz/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a drop-in replacement for the macro of releases 2.0 and 2.1, so the chip swaps one abstract for the other with its pins, pin order and outline unchanged"

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------
# Each fault patch applies to release 2.2's patched copy: every gate enabled
# from its select registered one cycle, and the write and read gates of one
# bank swapped. Bank 1 of a buffer holds slots 16 to 31, which only the
# capacity run fills.

[[fault]]
name  = "lp_gate_enable_late"
build = "patch -s -p4 -d build/lp/src < lp/faults/gate_enable_late.patch"
fails = "bench:run/test=workload,period_ns=11.111,exact_period"

[[fault]]
name  = "lp_gates_swapped_one_bank"
build = "patch -s -p4 -d build/lp/src < lp/faults/gates_swapped_one_bank.patch"
fails = "bench:run/test=capacity,period_ns=11.111,exact_period"
