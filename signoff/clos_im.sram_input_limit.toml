# ----------------------------------------------------------------------------
# clos_im.sram_input_limit.toml  SRAM macro of release 2.2
# ----------------------------------------------------------------------------
# The kit set-up's copy of the macro view that holds every signal input pin
# (address, data, write mask, write enable and chip selects) to the view's
# default limit of 0.5 ns, which the timer applies to input pins. Cells meet
# it, so no macro pin is listed as an exception.

[[macro]]
name    = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib     = { typical = "build/kit/sram_input_limit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model   = ["tb/sram_fault_pkg.sv", "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
netlist = ["build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.spice"]
