# Wynyard-IM input module: the specification's limits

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

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 12.0

# core clock: 75 MHz functional, 20 MHz scan shift
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 13.333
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

# ingress ports
[[timing.port]]
name     = "ing*"
modes    = ["func"]
input_ns = [0.0, 5.3]

# grants and slot strobe
[[timing.port]]
name     = "gnt*"
modes    = ["func"]
input_ns = [0.0, 7.3]

# links
[[timing.port]]
name      = "lnk*"
modes     = ["func"]
output_ns = [0.0, 7.3]

# requests
[[timing.port]]
name      = "req_*"
modes     = ["func"]
output_ns = [0.0, 6.7]

# register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# measured by the testbench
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

# outline frozen with the RTL: 1,987.66 x 1,419.84 um (1.4:1), from 45%
# utilization of the area that macros, halos and the keep-out leave free
[[goal]]
figure = "die_area_um2"
min    = 2822000
max    = 2822300
