# ----------------------------------------------------------------------------
# eco2_clock_slew.tcl  Clock pin slews of the changed leaves at typical
# ----------------------------------------------------------------------------

# Sign-off limits the clock slew at the register pins to 150 ps at the
# typical corner. The layout is extracted here with the kit's nominal rules.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(SLEW_RULES)
write_spef $::env(SLEW_SPEF)
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

set channel [open $::env(SLEW_CHANGED_NETS)]
set leaves [lsearch -all -inline -glob [split [string trim [read $channel]] \n] clknet_*]
close $channel
if {[llength $leaves] == 0} {
  error "eco2_clock_slew: no clock leaf among the changed nets"
}

set report [open $::env(SLEW_REPORT) w]
set worst 0.0
foreach leaf $leaves {
  set pins [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"]
  if {[llength $pins] == 0} {
    error "eco2_clock_slew: leaf $leaf has no clock pins"
  }
  set leaf_worst 0.0
  set worst_pin {}
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1000}]
    if {$slew > $leaf_worst} {
      set leaf_worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [join [list $leaf [llength $pins] [format %.1f $leaf_worst] $worst_pin] \t]
  set worst [expr {max($worst, $leaf_worst)}]
}
close $report
puts [format "eco2_clock_slew: %d leaves, worst clock pin slew %.1f ps at typical" [llength $leaves] $worst]
