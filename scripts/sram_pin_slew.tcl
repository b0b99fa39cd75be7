# ----------------------------------------------------------------------------
# sram_pin_slew.tcl  Transition at every SRAM macro input pin
# ----------------------------------------------------------------------------
# Times a layout at one corner with its parasitics and writes, for each SRAM
# macro's signal input pins (address, data, write mask, write enable and
# chip selects, not the clocks), the worst transition of either edge and the
# limit that the timer holds the pin to. The summary line names the worst
# pin and counts the pins over SLEW_BOUND. SLEW_PLANT names a pin that gets a
# slow edge planted (set_assigned_transition) before the pins are read, so
# that a case can show that the limit reaches the pin.

foreach name {SLEW_DB SLEW_SDC SLEW_SPEF SLEW_OUT SLEW_BOUND} {
  if {![info exists ::env($name)]} {
    error "sram_pin_slew: $name is not set"
  }
}
foreach name {SLEW_DB SLEW_SDC SLEW_SPEF} {
  if {![file exists $::env($name)]} {
    error "sram_pin_slew: no $::env($name) ($name)"
  }
}

foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
# A sign-off run's database, or a flow's DEF with the LEFs in SLEW_LEFS
if {[file extension $::env(SLEW_DB)] eq ".def"} {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLEW_DB)
} else {
  read_db $::env(SLEW_DB)
}
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set signal_pins {addr0 addr1 wmask0 din0 web0 csb0 csb1}

set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master" *] {
  foreach pin [get_pins -of_objects $cell] {
    set bus [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {[lsearch -exact $signal_pins $bus] >= 0} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $sram_pins] == 0} {
  error "sram_pin_slew: no $macro_master input pins in $::env(SLEW_DB)"
}

if {[info exists ::env(SLEW_PLANT)] && $::env(SLEW_PLANT) ne ""} {
  set index [lsearch -exact [lmap pin $sram_pins {get_full_name $pin}] $::env(SLEW_PLANT)]
  if {$index < 0} {
    error "sram_pin_slew: SLEW_PLANT $::env(SLEW_PLANT) names no SRAM input pin"
  }
  set_assigned_transition -rise -fall 1.0 [lindex $sram_pins $index]
  puts "sram_pin_slew: planted a 1.0 ns edge at $::env(SLEW_PLANT)"
}

# ----------------------------------------------------------------------------
# Limits the timer holds the pins to
# ----------------------------------------------------------------------------
# report_check_types lists each pin whose slew the timer checks and misses;
# a pin is reported over its limit only from there, so the table's limit
# column is the timer's own and not a figure of this script.
set report $::env(SLEW_OUT).violators
report_check_types -max_slew -violators -digits 3 > $report
set channel [open $report]
set violators [read $channel]
close $channel
set over [dict create]
foreach line [split $violators \n] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    dict set over $pin [list $limit $slew]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set rows {}
set count 0
set bound_misses 0
set reported_over 0
set worst_pin ""
set worst -1.0
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[dict exists $over $name]} {
    set reported "over [lindex [dict get $over $name] 0]"
    incr reported_over
  } else {
    set reported "within"
  }
  lappend rows [join [list $name [format %.3f $slew] $reported] \t]
  incr count
  if {$slew > $::env(SLEW_BOUND)} {
    incr bound_misses
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
set channel [open $::env(SLEW_OUT) w]
puts $channel [join [list pin slew_ns timer] \t]
puts $channel [join [lsort $rows] \n]
close $channel
puts [format "sram_pin_slew: %d pins, worst %.3f ns at %s, %d over %.2f ns, %d reported over their limit by the timer" \
  $count $worst $worst_pin $bound_misses $::env(SLEW_BOUND) $reported_over]
