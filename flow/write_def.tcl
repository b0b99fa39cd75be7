# ----------------------------------------------------------------------------
# write_def.tcl  Database to DEF and netlist for the checks
# ----------------------------------------------------------------------------

read_db $::env(DEF_INPUT)
write_def $::env(DEF_OUTPUT)
write_verilog [file rootname $::env(DEF_OUTPUT)].v
