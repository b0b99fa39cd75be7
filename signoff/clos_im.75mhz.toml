# ----------------------------------------------------------------------------
# clos_im.75mhz.toml  Modes and own budgets of the 75 MHz releases
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification adds to the limits
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ing*_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 10.0]
