# ----------------------------------------------------------------------------
# pdn.tcl  Supply rails, straps and SRAM connections
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met4 pitch leaves a strap of each net in every 40 um span of rows, so
# the rows of a channel between two SRAM columns always reach both nets. The
# met5 pitch puts a strap of each net in every channel between SRAM rows.
# The met5 offset keeps every strap clear of the ends of the SRAM supply
# bars, where a via would not fit (PDN-0110). Check it again when rows move.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply bars run upright on met4 along their east and west
# edges. The core met5 straps cross them and are joined to them here.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
