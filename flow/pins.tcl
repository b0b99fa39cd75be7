# ----------------------------------------------------------------------------
# pins.tcl  Signal pins placed from the pin-order file
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Signal ports
set ports [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] 1
  }
}

# Pins from the file
set order_file [file join [file dirname [info script]] pin_order.txt]
set order [open $order_file]
set lines [split [read $order] "\n"]
close $order

foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(west|east|south|north)\s+(met\d)\s+([\d.]+)\s*$} $line -> name edge layer centre]} {
    error "pins: unparsed line in [file tail $order_file]: $line"
  }
  if {![dict exists $ports $name]} {
    error "pins: $name in [file tail $order_file] is no signal port, or is listed twice"
  }
  dict unset ports $name
  switch $edge {
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $centre] }
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $centre] }
    south { set location [list $centre [expr {double([$die yMin]) / $dbu}]] }
    north { set location [list $centre [expr {double([$die yMax]) / $dbu}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

if {[dict size $ports] > 0} {
  error "pins: no row in [file tail $order_file] for [join [lrange [dict keys $ports] 0 4] {, }]"
}
