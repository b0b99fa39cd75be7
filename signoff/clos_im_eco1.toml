# ----------------------------------------------------------------------------
# clos_im_eco1.toml  Sign-off configuration of release 1.1 (counter stop)
# ----------------------------------------------------------------------------

include = ["signoff/clos_im.limits.toml", "signoff/clos_im.75mhz.toml", "signoff/clos_im.shared.toml", "signoff/clos_im.sram.toml", "signoff/clos_im_eco1.removed.toml"]
name    = "clos_im_eco1"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/eco1/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------
# The ECO starts from the routed database of release 1.0. Its removed cells
# are listed in the included file, which the ECO stage writes.

[frozen]
start  = "build/flow/results/sky130hd/clos_im/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes only the counter cones; every released cell that still serves keeps its place, and the removed ones drove only the released counter cones"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The patched cones synthesize to 4,365 gates, 3,404 of which the layout
# lacks. The released cones hold 4,325 cells in the layout, 2,515 of which
# drive nothing once the registers take the patched cones. The bounds are
# derived in the record of the ECO run.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
min    = 3404
max    = 4365

[[goal]]
figure = "cells_removed"
min    = 2515
max    = 4325

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------

[[fault]]
name  = "counters_wrap"
patch = "eco/faults/counters_wrap.patch"
fails = "bench:run/test=counters"

[[fault]]
name  = "counter_event_wins"
patch = "eco/faults/counter_event_wins.patch"
fails = "bench:run/test=counters"
