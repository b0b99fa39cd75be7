# ----------------------------------------------------------------------------
# sram_clock_timing.tcl  Macro clock, read capture and input hold per bank
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BANKS_DB) $::env(BANKS_SDC)

# Mode func as sign-off times it, on the built tree
set ::clock_tree_built 1
read_sdc $::env(BANKS_MODE_SDC)

foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(BANKS_SPEF_DIR) 6_final_$corner.spef]
}

# ----------------------------------------------------------------------------
# Paths of each bank
# ----------------------------------------------------------------------------
# One worst path a row, each with its capture clock written out, so that the
# table can read the arrival at the macro or gate clock pin.
set output [open $::env(BANKS_OUT) w]
set report $::env(BANKS_OUT).rpt
file delete $report

proc bank_path {output report corner delay kind bank pins} {
  if {[llength $pins] == 0} {
    error "sram_clock_timing: no pins for $kind of $bank"
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "sram_clock_timing: no $delay path for $kind of $bank at $corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  sta::redirect_file_append_begin $report
  puts "==== $bank $kind $corner"
  report_checks -path_delay $delay -corner $corner -to $pins -format full_clock_expanded -digits 3
  sta::redirect_file_end
  puts $output [format "%s\t%s\t%s\t%.4f" $bank $kind $corner $slack]
}

proc read_capture {output report corner bank inst} {
  set pins [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -corner $corner -from $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "sram_clock_timing: no read path from $bank at $corner"
  }
  set slack [get_property [lindex $paths 0] slack]
  sta::redirect_file_append_begin $report
  puts "==== $bank read_capture $corner"
  report_checks -path_delay max -corner $corner -from $pins -format full_clock_expanded -digits 3
  sta::redirect_file_end
  puts $output [format "%s\t%s\t%s\t%.4f" $bank read_capture $corner $slack]
}

foreach corner {slow fast} {
  puts $output [format "registers\tmean_arrival\t%s\t%.4f" $corner [mean_clock_arrival clk_core $corner]]
}

set banks 0
foreach cell [get_cells -hierarchical *u_sram] {
  set inst [get_full_name $cell]
  set bank [string map {{\[} [ {\]} ] .u_sram {}} $inst]
  set gates [get_cells -quiet [list "[string map {.u_sram {}} $inst].u_write_gate.u_cell" \
                                    "[string map {.u_sram {}} $inst].u_read_gate.u_cell"]]
  foreach corner {slow fast} {
    read_capture $output $report $corner $bank $inst
    bank_path $output $report $corner min write_hold $bank [get_pins -quiet [list $inst/addr0* $inst/din0* $inst/csb0]]
    bank_path $output $report $corner min read_hold  $bank [get_pins -quiet [list $inst/addr1* $inst/csb1]]
    foreach gate $gates {
      set kind [expr {[string match *write_gate* [get_full_name $gate]] ? "write_enable" : "read_enable"}]
      bank_path $output $report $corner max $kind $bank [get_pins [get_full_name $gate]/GATE]
    }
  }
  incr banks
}

# ----------------------------------------------------------------------------
# Clock arrivals without derates
# ----------------------------------------------------------------------------
# The macro and gate clock pins are read from a path through each macro
# port, and set beside the mean arrival at the registers.
foreach kind {-early -late} {
  foreach delay {-cell_delay -net_delay} {
    set_timing_derate $kind 1.0 $delay
  }
  set_timing_derate $kind 1.0 -cell_delay $sram_cells
}
foreach corner {slow fast} {
  puts $output [format "registers\tnominal_mean_arrival\t%s\t%.4f" $corner [mean_clock_arrival clk_core $corner]]
}
set arrivals $::env(BANKS_OUT).arrivals.rpt
file delete $arrivals
foreach cell [get_cells -hierarchical *u_sram] {
  set inst [get_full_name $cell]
  set bank [string map {{\[} [ {\]} ] .u_sram {}} $inst]
  foreach corner {slow fast} {
    sta::redirect_file_append_begin $arrivals
    puts "==== $bank clk0 $corner"
    report_checks -path_delay min -corner $corner -to [get_pins $inst/addr0*] -format full_clock_expanded -digits 4
    puts "==== $bank clk1 $corner"
    report_checks -path_delay max -corner $corner -from [get_pins -of_objects $cell -filter "direction == output"] \
      -format full_clock_expanded -digits 4
    sta::redirect_file_end
  }
}

close $output
puts "sram_clock_timing: $banks banks in $::env(BANKS_OUT)"
