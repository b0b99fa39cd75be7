# ----------------------------------------------------------------------------
# clos_im_90mhz_eco2.toml  Sign-off configuration of release 2.1
# ----------------------------------------------------------------------------

include = ["signoff/clos_im_90mhz_eco2.limits.toml", "signoff/clos_im.90mhz.toml", "signoff/clos_im.shared.toml"]
name    = "clos_im_90mhz_eco2"
design  = "eco/eco2_design.json"

[files]
synth = "build/eco2/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/90mhz_eco2/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/90mhz_eco2/6_final.gds"
