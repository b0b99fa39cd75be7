# ----------------------------------------------------------------------------
# clos_im_90mhz_eco2.toml  Sign-off configuration of release 2.1
# ----------------------------------------------------------------------------

include = ["signoff/clos_im_90mhz_eco2.limits.toml", "signoff/clos_im.90mhz.toml", "signoff/clos_im.shared.toml",
           "signoff/clos_im.sram.toml", "signoff/clos_im_90mhz_eco2.frozen.toml"]
name    = "clos_im_90mhz_eco2"
design  = "eco/eco2_design.json"

[files]
synth = "build/eco2/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/90mhz_eco2/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/90mhz_eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on the layout of release 2.0
# ----------------------------------------------------------------------------
# The frozen layout, its exceptions and the bound on the rerouted nets are
# in the generated file that the configuration includes. No cell of release
# 2.0 is added, removed, moved or resized.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------
# Each fault patch applies to release 2.1's patched copy: the rule of release
# 2.0, a flag that never sets, and a flag set one stage late from lookup_done,
# which misses a cut at word 1 of the first cell after a reset.

[[fault]]
name  = "eco2_old_rule"
build = "patch -s -p4 -d build/eco2/src < eco/faults/eco2_old_rule.patch"
fails = "bench:run/test=framing,period_ns=11.111,exact_period"

[[fault]]
name  = "eco2_flag_never_set"
build = "patch -s -p4 -d build/eco2/src < eco/faults/eco2_flag_never_set.patch"
fails = "bench:run/test=framing,period_ns=11.111,exact_period"

[[fault]]
name  = "eco2_flag_from_lookup_done"
build = "patch -s -p4 -d build/eco2/src < eco/faults/eco2_flag_from_lookup_done.patch"
fails = "bench:run/test=framing,period_ns=11.111,exact_period"
