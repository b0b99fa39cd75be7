# Wynyard-IM input module, 90 MHz grade, release 2.2: the specification's limits
#
# Release 2.2 is a new base layout of the grade with the SRAM macro clocks
# gated by their chip selects. It keeps every limit of the grade: the
# drop-in budgets (the 75 MHz budgets times 75/90, rounded up to 10 ps),
# the SRAM power assumed for the drop, the bench's throughput, capacity and
# latency, and the outline. It adds power goals on the bench's workload.

kind = "block"
kit  = "sky130hd"

# about 36,000 placed cells are planned; cells is set at twice that, since
# synthesis settings alone move the count by half
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# 12 mW at 75 MHz, times 90/75
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 14.4

# core clock: 90 MHz functional, 20 MHz scan shift
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# register clock: 20 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ingress ports: 5.3 ns at 75 MHz
[[timing.port]]
name     = "ing*"
modes    = ["func"]
input_ns = [0.0, 4.42]

# grants and slot strobe: 7.3 ns at 75 MHz
[[timing.port]]
name     = "gnt*"
modes    = ["func"]
input_ns = [0.0, 6.09]

# links: 7.3 ns at 75 MHz
[[timing.port]]
name      = "lnk*"
modes     = ["func"]
output_ns = [0.0, 6.09]

# requests: 6.7 ns at 75 MHz
[[timing.port]]
name      = "req_*"
modes     = ["func"]
output_ns = [0.0, 5.59]

# register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# measured by the testbench, in core cycles as at 75 MHz
[[goal]]
figure = "bench_ingress_cycles_per_cell"
max    = 17

[[goal]]
figure = "bench_link_cycles_per_cell"
max    = 16

[[goal]]
figure = "bench_grant_latency_cycles"
max    = 7

[[goal]]
figure = "bench_buffer_cells"
min    = 32
max    = 32

# the outline of the 75 MHz block: 1,987.66 x 1,419.84 um (1.4:1)
[[goal]]
figure = "die_area_um2"
min    = 2822000
max    = 2822300

# power on the workload at 11.111 ns: 185.8 mW and 143.0 mW in release 2.0,
# of which 115.2 mW is the assumed SRAM power above; the macro clock pins
# draw 27.6 mW ungated and at most 13.0 mW when gated by their selects
[[goal]]
figure = "power_mw"
max    = 176

[[goal]]
figure = "macro_power_mw"
max    = 131
