# ----------------------------------------------------------------------------
# pins.tcl  Port sides and order on the outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set unplaced $ports

# Ports whose names match a glob, bits of a bus in ascending order
proc ports_like {pattern} {
  upvar 1 ports ports
  set found {}
  foreach port $ports {
    if {[string match $pattern $port]} {
      set bit 0
      regexp {\[(\d+)\]$} $port -> bit
      lappend found [list $port $bit]
    }
  }
  if {[llength $found] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Evenly spaced on one edge, first name at the span's start
proc place_edge {names layer edge from to} {
  upvar 1 unplaced unplaced die die dbu dbu
  set count [llength $names]
  set step  [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {($from + ($index + 0.5) * $step) / $dbu}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [lsearch -exact $unplaced $name]
    if {$position < 0} {
      error "pins: $name is placed twice"
    }
    set unplaced [lreplace $unplaced $position $position]
    incr index
  }
}

# The keep-out is the hard blockage in the northeast corner.
set keepout_lly ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_lly [$box yMin]
  }
}
if {$keepout_lly eq ""} {
  error "pins: no keep-out blockage in the northeast corner"
}
set corner [expr {round(20.0 * $dbu)}]

# ----------------------------------------------------------------------------
# West edge: ingress ports, port 0 northmost
# ----------------------------------------------------------------------------
# Each port takes a quarter of the edge, listed north to south.
set quarter [expr {([$die dy] - 2 * $corner) / 4}]
foreach port {0 1 2 3} {
  set names [list ing${port}_valid ing${port}_sop {*}[ports_like "ing${port}_data\\\[*\\\]"] ing${port}_ready]
  set top   [expr {[$die yMax] - $corner - $port * $quarter}]
  place_edge $names met3 west $top [expr {$top - $quarter}]
}

# ----------------------------------------------------------------------------
# East edge below the keep-out: grants, requests, links 0 to 3
# ----------------------------------------------------------------------------
set names {}
foreach link {0 1 2 3} {
  lappend names gnt${link}_valid {*}[ports_like "gnt${link}_dest\\\[*\\\]"] gnt${link}_class
}
lappend names gnt_slot req_valid
lappend names {*}[ports_like "req_index\\\[*\\\]"] {*}[ports_like "req_count\\\[*\\\]"] {*}[ports_like "req_buffers\\\[*\\\]"]
foreach link {0 1 2 3} {
  lappend names lnk${link}_valid lnk${link}_sop {*}[ports_like "lnk${link}_data\\\[*\\\]"]
}
place_edge $names met3 east [expr {$keepout_lly - $corner}] [expr {[$die yMin] + $corner}]

# ----------------------------------------------------------------------------
# South edge: register port, clocks and resets, test pins
# ----------------------------------------------------------------------------
# The register port and its clock take the west end, under the register
# logic. The core clock and reset sit at the middle of the edge.
set names [list reg_req reg_we {*}[ports_like "reg_addr\\\[*\\\]"] {*}[ports_like "reg_wdata\\\[*\\\]"] \
  reg_ack {*}[ports_like "reg_rdata\\\[*\\\]"] clk_reg rst_reg_n]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
place_edge $names met2 south [expr {[$die xMin] + $corner}] [expr {[$die xMin] + round(330.0 * $dbu)}]

set names [list scan_en test_mode {*}[ports_like "scan_in\\\[*\\\]"] {*}[ports_like "scan_out\\\[*\\\]"]]
place_edge $names met2 south [expr {$middle - round(160.0 * $dbu)}] [expr {$middle - round(10.0 * $dbu)}]
place_edge {clk_core rst_core_n} met2 south $middle [expr {$middle + round(10.0 * $dbu)}]

if {[llength $unplaced] > 0} {
  error "pins: no side for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
