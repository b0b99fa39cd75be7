# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout for each corner
# ----------------------------------------------------------------------------

# The slow corner takes the kit's largest wire values and the fast corner
# its smallest.
read_db $::env(EXTRACT_DB)

foreach {corner rules} $::env(EXTRACT_RULES) {
  if {![file exists $rules]} {
    error "extract: no rules $rules for corner $corner"
  }
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_DIR)/6_final_$corner.spef
}
