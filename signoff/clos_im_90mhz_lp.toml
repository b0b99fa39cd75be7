# ----------------------------------------------------------------------------
# clos_im_90mhz_lp.toml  Sign-off configuration of release 2.2
# ----------------------------------------------------------------------------

include = ["signoff/clos_im_90mhz_lp.limits.toml", "signoff/clos_im.90mhz.toml", "signoff/clos_im.shared.toml"]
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
