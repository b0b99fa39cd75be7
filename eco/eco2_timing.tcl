# ----------------------------------------------------------------------------
# eco2_timing.tcl  Paths of the framing flag, one mode and corner
# ----------------------------------------------------------------------------

# One corner is loaded per session (CORNERS), with its extracted parasitics.
# The same report runs on release 2.0's layout, where the spare cells are
# still tied and only the whole design and the leaf registers are read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

set mode   $::env(TIMING_MODE)
set label  "$mode $corner"
set report [open $::env(TIMING_REPORT) w]
set failures 0

proc row {args} {
  puts $::report [join $args \t]
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  format %.3f $value
}

proc fail {text} {
  puts "FAIL eco2_timing: $::label: $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
row design [format %.3f $setup] [format %.3f $hold] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]

# ----------------------------------------------------------------------------
# Changed nets and new cells
# ----------------------------------------------------------------------------
set channel [open $::env(TIMING_CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
set leaves [lsearch -all -inline -glob $changed clknet_*]
if {[llength $leaves] == 0} {
  fail "no clock leaf among the changed nets"
}

set spares {}
if {[file exists $::env(TIMING_SPARES)]} {
  set channel [open $::env(TIMING_SPARES)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_\S+) (\S+) (\d+) (\S+)$} $line -> name master port use]} {
      lappend spares [list $name $port $use]
    }
  }
  close $channel
  if {[llength $spares] == 0} {
    fail "no spare cell in $::env(TIMING_SPARES)"
  }
}

# Worst slack through each output of each new cell, and at the flag
# flop's data and reset pins. Recovery and removal are the reset pin's
# setup and hold.
foreach spare $spares {
  lassign $spare name port use
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    set pin_name [get_property $pin name]
    if {$direction eq "output" || ($use eq "flag" && $pin_name in {D RESET_B})} {
      row cell $port $use [get_full_name $pin] [slack $pin max] [slack $pin min]
    }
  }
}

# Worst slack through each load that the stage moved from first_q to a
# relay's output, read alike on both layouts
set channel [open $::env(TIMING_MOVED)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> port pin_name from to]} {
    fail "unparsed line in $::env(TIMING_MOVED): $line"
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    fail "no pin $pin_name"
    continue
  }
  row moved $port $pin_name [get_full_name [get_nets -of_objects $pin]] [slack $pin max] [slack $pin min]
}
close $channel

# Each changed net: its driver's slew and load, and whether a limit is
# broken there, from the report of every pin over a limit
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
set over [dict create]
foreach line [split $limits \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit value margin]} {
    dict lappend over $pin "$value/$limit"
  }
}
foreach name $changed {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    if {[llength $spares] > 0} {
      fail "no net $name"
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    row net [get_full_name $net] $pin_name [format %.3f [get_property $pin slew_max]] \
      [format %.1f [expr {[get_property $net capacitance] * 1000}]] \
      [expr {[dict exists $over $pin_name] ? [join [dict get $over $pin_name] ,] : "-"}]
  }
}
foreach line [split $limits \n] {
  if {[string match *VIOLATED* $line]} {
    row limit {*}[regexp -all -inline {\S+} $line]
  }
}

# ----------------------------------------------------------------------------
# Registers of the changed leaves
# ----------------------------------------------------------------------------
# Each register's worst slack into its data pins and out of its output,
# since the flag flop's load moves the clock edge at all of them.
foreach leaf $leaves {
  foreach clock_pin [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"] {
    set cell [get_cells -of_objects $clock_pin]
    set data {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] in {D SCD DE}} {
        lappend data $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set in_max [lmap pin $data {slack $pin max}]
    set in_min [lmap pin $data {slack $pin min}]
    set out_max [lmap pin $outputs {slack $pin max}]
    set out_min [lmap pin $outputs {slack $pin min}]
    row leaf $leaf [get_full_name $cell] [format %.1f [expr {[get_property $clock_pin slew_max] * 1000}]] \
      [join $in_max ,] [join $in_min ,] [join $out_max ,] [join $out_min ,]
  }
}
close $report

puts [format "eco2_timing: %s setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout limits broken" \
  $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
if {$failures > 0} {
  error "eco2_timing: $failures failures"
}
