# ----------------------------------------------------------------------------
# clock_leaves.tcl  Clock leaf nets, sink slews and nearest spare flops
# ----------------------------------------------------------------------------

set rows {}

proc row {args} {
  upvar 1 rows rows
  lappend rows [join $args \t]
}

foreach name {LEAVES_DB LEAVES_SDC LEAVES_SPEF LEAVES_RC} {
  if {![file exists $::env($name)]} {
    error "clock_leaves: no $::env($name) ($name)"
  }
}

# ----------------------------------------------------------------------------
# Layout, libraries, constraints and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(LEAVES_LIBS) {
  read_liberty $library
}
read_db $::env(LEAVES_DB)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAVES_SDC)
row corner [file tail [lindex $::env(LEAVES_LIBS) 0]] $::env(LEAVES_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wire of a new branch
# ----------------------------------------------------------------------------
# The kit names one layer for clock wires. Its capacitance per um is the
# largest of met1 to met4, so a branch routed on any of them is covered.
set channel [open $::env(LEAVES_RC)]
set settings [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-clock\s+-layer\s+(\S+)} $settings -> wire_layer]} {
  error "clock_leaves: $::env(LEAVES_RC) names no clock wire layer"
}
source $::env(LEAVES_RC)
# F/m to fF/um
set wire_ff_per_um [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
row wire $wire_layer [format %.5f $wire_ff_per_um]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# A spare flop counts while its clock pin is still on its cluster's tie net.
# A layout whose spare flops are clocked from the start (LEAVES_SPARES_CLOCKED)
# counts them while their data pin is.
set tied_pin [expr {[info exists ::env(LEAVES_SPARES_CLOCKED)] && $::env(LEAVES_SPARES_CLOCKED) == 1 ? "D" : "CLK"}]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+y\d+)_flop\d+$} [$inst getName] -> cluster]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set tied [$inst findITerm $tied_pin]
  if {[$tied getNet] eq "NULL" || ![string match spare_*_lo [[$tied getNet] getName]]} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  if {!$found} {
    error "clock_leaves: no place for [$inst getName]/CLK"
  }
  set master [[$inst getMaster] getName]
  lappend spares [list $cluster $x $y $master]
  row spare $cluster [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] $master
}
if {[llength $spares] == 0} {
  error "clock_leaves: no free spare flop"
}
set masters [lsort -unique [lmap spare $spares {lindex $spare 3}]]
if {[llength $masters] != 1} {
  error "clock_leaves: spare flops of several masters ($masters)"
}
set spare_pin_ff [expr {[get_property [get_lib_pins */$masters/CLK] capacitance] * 1000.0}]
row spare_pin $masters [format %.5f $spare_pin_ff]

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# A leaf net drives clock pins of registers or SRAMs. Clock pins that carry
# no clock are listed, since the spare flops' must be the only ones.
set leaves      [dict create]
set leaf_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[llength $clocks] == 0} {
    row unclocked [get_full_name $pin] $net
    continue
  }
  dict lappend leaves $net $pin
  foreach clock $clocks {
    dict set leaf_clocks $net $clock 1
  }
}

set sink_count 0
foreach net [lsort -dictionary [dict keys $leaves]] {
  set sinks [dict get $leaves $net]
  set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock_leaves: $net has [llength $drivers] driver pins"
  }
  set driver [get_full_name $drivers]
  set cell [get_property [get_cells -of_objects $drivers] ref_name]

  # Clock gate ahead of the leaf, through buffers and inverters
  set gate -
  set iterm [[$block findNet $net] getFirstOutput]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set gate [string map {\\ {}} [$inst getName]]
      break
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set iterm [[$input getNet] getFirstOutput]
  }

  set worst_rise 0.0
  set worst_fall 0.0
  set worst_pin  {}
  foreach pin $sinks {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise > $worst_rise || $worst_pin eq {}} {
      set worst_rise $rise
      set worst_pin  [get_full_name $pin]
    }
    set worst_fall [expr {max($worst_fall, $fall)}]
  }

  # Manhattan distance from each spare flop's clock pin to the nearest pin
  # of the net, driver included
  set places {}
  foreach iterm [[$block findNet $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock_leaves: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    lappend places [list $x $y "$name/[[$iterm getMTerm] getName]"]
  }
  set best {}
  foreach spare $spares {
    lassign $spare cluster spare_x spare_y
    foreach place $places {
      lassign $place x y name
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cluster $name]
      }
    }
  }
  lassign $best distance cluster tap
  set distance_um [expr {double($distance) / $dbu}]
  set added_ff [expr {$spare_pin_ff + $wire_ff_per_um * $distance_um}]

  row leaf $net [join [lsort [dict keys [dict get $leaf_clocks $net]]] +] $gate $driver $cell [llength $sinks] \
    [format %.3f [expr {$worst_rise * 1000}]] [format %.3f [expr {$worst_fall * 1000}]] $worst_pin \
    $cluster [format %.2f $distance_um] $tap [format %.4f $added_ff]
  incr sink_count [llength $sinks]
}
row done [dict size $leaves] $sink_count

set channel [open $::env(LEAVES_TABLE) w]
puts $channel [join $rows \n]
close $channel
puts "clock_leaves: [dict size $leaves] leaf nets, $sink_count clock pins, [llength $spares] spare flops"
