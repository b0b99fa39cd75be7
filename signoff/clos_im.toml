# ----------------------------------------------------------------------------
# clos_im.toml  Sign-off configuration of the input module
# ----------------------------------------------------------------------------

include = ["signoff/clos_im.limits.toml", "signoff/clos_im.75mhz.toml", "signoff/clos_im.shared.toml", "signoff/clos_im.sram.toml"]
design  = "design.json"

[files]
synth = "build/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/base/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/base/6_final.gds"

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------

[[fault]]
name    = "withdrawn_sram_view"
build   = "python3 tests/cases/plant_withdrawn_sram.py build/kit"
command = "python3 kit/setup_kit.py --check build/kit"
says    = "withdrawn 512x32 SRAM"

[[fault]]
name    = "ready_reset_lost"
patch   = "tests/faults/ready_reset_lost.patch"
command = "make reset-check"
says    = "reset check failed"

[[fault]]
name  = "label_cleared_by_reg_reset"
patch = "tests/faults/label_cleared_by_reg_reset.patch"
fails = "bench:run/test=reg_reset"
