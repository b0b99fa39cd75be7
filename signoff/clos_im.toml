# ----------------------------------------------------------------------------
# clos_im.toml  Sign-off configuration of the input module
# ----------------------------------------------------------------------------

include = "signoff/clos_im.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/clos_im.v"
def   = "build/flow/results/sky130hd/clos_im/base/6_final.def"
gds   = "build/flow/results/sky130hd/clos_im/base/6_final.gds"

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
# SRAM macro
# ----------------------------------------------------------------------------

[[macro]]
name    = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib     = { typical = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model   = ["build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
netlist = ["build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.spice"]

[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets; they are held to the SDC's limit of 0.5 ns"

# ----------------------------------------------------------------------------
# Port budgets the specification adds to the limits
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ing*_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name     = "ing*"
modes    = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name     = "gnt*"
modes    = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = "lnk*"
modes     = ["shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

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
