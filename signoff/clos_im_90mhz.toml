# ----------------------------------------------------------------------------
# clos_im_90mhz.toml  Sign-off configuration of the 90 MHz grade (release 2.0)
# ----------------------------------------------------------------------------

include = ["signoff/clos_im_90mhz.limits.toml", "signoff/clos_im.90mhz.toml", "signoff/clos_im.shared.toml", "signoff/clos_im.sram.toml"]
name    = "clos_im_90mhz"
design  = "grade/design.json"

[files]
synth = "build/grade/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/90mhz/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/90mhz/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in for the layout of release 1.1
# ----------------------------------------------------------------------------
# The supply straps are compared with those of release 1.1 by the project's
# own check of the abstract, since this comparison covers signal pins only.

[frozen]
start  = "build/flow/results/sky130hd/clos_im/eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for the macro of release 1.1, so the chip swaps one abstract for the other with its pins, pin order and outline unchanged"

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------
# The fault patches of release 1.1 name its patched copy, so each is
# applied to the grade's copy, whose RTL is the same.

[[fault]]
name  = "counters_wrap"
build = "patch -s -p4 -d build/grade/src < eco/faults/counters_wrap.patch"
fails = "bench:run/test=counters,period_ns=11.111,exact_period"

[[fault]]
name  = "counter_event_wins"
build = "patch -s -p4 -d build/grade/src < eco/faults/counter_event_wins.patch"
fails = "bench:run/test=counters,period_ns=11.111,exact_period"
