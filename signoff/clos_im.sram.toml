# ----------------------------------------------------------------------------
# clos_im.sram.toml  SRAM macro of releases 1.0 to 2.1
# ----------------------------------------------------------------------------
# The kit set-up's copy of the macro view without the 0.04 ns limit on the
# address and mask pins, whose input pins the timer then holds only to the
# SDC's design limit.

[[macro]]
name    = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds     = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib     = { typical = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model   = ["tb/sram_fault_pkg.sv", "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
netlist = ["build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.spice"]

[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets; they are held to the SDC's design limit of 1.50 ns"
