# ----------------------------------------------------------------------------
# clos_im.90mhz.toml  Modes, budgets and goals of the 90 MHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/90mhz/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/90mhz/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification adds to the limits
# ----------------------------------------------------------------------------
# The ready output and the core-clock scan ports keep their share of the
# period in mode func; shift runs at 20 MHz and keeps the 75 MHz budgets.
# Chain 7's scan ports run on clk_reg and keep 10 ns, which meets these.

[[timing.port]]
name      = "ing*_ready"
modes     = ["func"]
output_ns = [0.0, 6.09]

[[timing.port]]
name      = "ing*_ready"
modes     = ["shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 8.34]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 8.34]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

# The chip balances its tree against the mean clock arrival at the port
# registers of release 1.1 (2.546, 0.953, 0.986 and 0.364 ns), so the grade
# keeps each within 0.05 ns.
[[goal]]
figure = "clock_arrival_clk_core_func_ss_100C_1v60_ns"
min    = 2.496
max    = 2.596

[[goal]]
figure = "clock_arrival_clk_core_func_ff_n40C_1v95_ns"
min    = 0.903
max    = 1.003

[[goal]]
figure = "clock_arrival_clk_reg_func_ss_100C_1v60_ns"
min    = 0.936
max    = 1.036

[[goal]]
figure = "clock_arrival_clk_reg_func_ff_n40C_1v95_ns"
min    = 0.314
max    = 0.414

# Every pin keeps the cycle behaviour of release 1.1: the first link word
# follows its grant by exactly 6 cycles.
[[goal]]
figure = "bench_min_grant_latency_cycles"
min    = 6

[[goal]]
figure = "bench_max_grant_latency_cycles"
max    = 6

# The arrival window leaves each port 0.05 ns of its own slack to spend.
[[goal]]
figure = "setup_slack_ns"
min    = 0.05

[[goal]]
figure = "hold_slack_ns"
min    = 0.05
