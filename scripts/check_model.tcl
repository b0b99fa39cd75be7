# ----------------------------------------------------------------------------
# check_model.tcl  Port group slacks of the model and flat layout
# ----------------------------------------------------------------------------

set design  $::env(CHECK_DESIGN)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set netlist $::env(CHECK_NETLIST)

# Port groups of the interface, each side in a row of its own. Removal from
# the reset pins is not checked in either mode.
set groups {
  ingress  in  {setup hold} {ing*_valid ing*_sop ing*_data*}
  ingress  out {setup hold} {ing*_ready}
  grants   in  {setup hold} {gnt*}
  links    out {setup hold} {lnk*}
  requests out {setup hold} {req_*}
  register in  {setup hold} {reg_req reg_we reg_addr* reg_wdata*}
  register out {setup hold} {reg_ack reg_rdata*}
  scan     in  {setup hold} {scan_in*}
  scan     out {setup hold} {scan_out*}
  resets   in  {setup}      {rst_core_n rst_reg_n}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# The model is read as the one cell of a wrapper whose ports are the
# block's, taken from the head of the routed netlist.
if {$design eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  set channel [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "check_model: no ports in the head of $netlist"
  }
  set wrapper [file join [file dirname $::env(CHECK_TABLE)] clos_im_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module clos_im_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  clos_im u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design clos_im_wrapper
} else {
  read_verilog $netlist
  link_design clos_im
  read_spef $::env(CHECK_SPEF)
}

# The project's own mode files count their budgets from the built tree. The
# model's arcs carry no derate, so the mode's derates apply to the wrapper
# as they would at the top.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Input ramps
# ----------------------------------------------------------------------------
# A model pin is a lumped load, and the model times the wire behind it from
# an ideal ramp at the pin, whereas a driving cell on the flat layout drives
# the RC network of that wire. On the longest port wires of each release
# the two differ by 0.03 to 0.04 ns. With CHECK_SLEWS each input is driven
# by a ramp at the slews that the driving cells gave on the flat layout, as
# the model was written. The driving cells are left out while the file is
# read, since OpenSTA keeps a driving cell over a later input transition.
# With CHECK_LOADS instead, both sides keep the driving cells, and the file
# gives only the flat loads that the model's pins are held to.
if {![info exists ::env(CHECK_SLEWS)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(CHECK_SDC)
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell

  set input_slews {}
  set channel [open $::env(CHECK_SLEWS)]
  while {[gets $channel line] >= 0} {
    set numbers [lmap value [lrange $line 1 end] {string is double -strict $value}]
    if {[llength $line] != 6 || 0 in $numbers} {
      error "check_model: unparsed line in $::env(CHECK_SLEWS): $line"
    }
    dict set input_slews [lindex $line 0] [lrange $line 1 end]
  }
  close $channel

  set inputs [get_ports -filter "direction == input"]
  if {[llength $inputs] != [dict size $input_slews]} {
    error "check_model: [dict size $input_slews] inputs in $::env(CHECK_SLEWS), [llength $inputs] in the design"
  }
  foreach port $inputs {
    set name [get_full_name $port]
    if {![dict exists $input_slews $name]} {
      error "check_model: no slews for $name in $::env(CHECK_SLEWS)"
    }
    lassign [dict get $input_slews $name] max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
}

# Flat load of each input, the last column of either file
set loads_file ""
foreach name {CHECK_SLEWS CHECK_LOADS} {
  if {[info exists ::env($name)]} {
    set loads_file $::env($name)
    break
  }
}
if {$loads_file ne ""} {
  set input_loads {}
  set channel [open $loads_file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
      error "check_model: unparsed line in $loads_file: $line"
    }
    dict set input_loads [lindex $line 0] [lindex $line 5]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------
proc worst_slack {side ports path_delay} {
  set option [expr {$side eq "in" ? "-from" : "-to"}]
  set worst none
  foreach end [find_timing_paths $option $ports -path_delay $path_delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

set rows {}
foreach {group side checks patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "check_model: no ports $patterns"
  }
  foreach check $checks {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    lappend rows [list $group $side $check [worst_slack $side $ports $path_delay]]
  }
}

# With CHECK_PINS each data input also gets rows of its own, since a long
# wire on one pin hides behind its group's worst path. Clocks and resets are
# left out.
set pin_rows {}
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) == 1} {
  set left_out [lmap port [get_ports {rst_core_n rst_reg_n}] {get_full_name $port}]
  foreach clock [all_clocks] {
    lappend left_out {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $left_out} {
      continue
    }
    foreach check {setup hold} {
      set path_delay [expr {$check eq "setup" ? "max" : "min"}]
      lappend pin_rows [list $name in $check [worst_slack in $port $path_delay]]
    }
  }
}

if {[info exists ::env(CHECK_TABLE)]} {
  set channel [open $::env(CHECK_TABLE) w]
  foreach row [concat $rows $pin_rows] {
    puts $channel [format "%-9s %-4s %-5s %9s" {*}$row]
  }
  close $channel
}

# Slews and load at each input, as the driving cells give them
if {[info exists ::env(CHECK_SLEWS_OUT)]} {
  set channel [open $::env(CHECK_SLEWS_OUT) w]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      format %.4f [get_property $port $property]
    }]
    set load [sta::capacitance_sta_ui [sta::Net_capacitance [get_nets $name] [sta::cmd_scene] max]]
    puts $channel [format "%-16s %s %.6f" [list $name] $slews $load]
  }
  close $channel
}

if {![info exists ::env(CHECK_FLAT)]} {
  puts "check_model: $design, $mode mode, $corner corner, [llength $rows] slacks"
  exit 0
}

# ----------------------------------------------------------------------------
# Against the flat layout with the hand-off constraints
# ----------------------------------------------------------------------------
# A model differs from the flat layout where its tables are interpolated
# between their slew and load points. With both sides driven by the same
# input ramps, no group of releases 1.0, 1.1 and 2.0 differed by more than
# 0.004 ns. A model without the 5% derate is 0.10 ns or more off at the
# outputs, so the tolerance lies between the two. With the driving cells on
# both sides, an input's wire adds the gap between a lumped load and its RC
# network, up to 0.034 ns of hold on release 2.0's ing3_data[3] at ss, so
# the same tolerance holds only for a layout with a buffer at every input
# pin. The project's own mode files on the flat layout differ from the
# hand-off files only by the rounding of the hand-off arrivals to 1 ps.
if {$design eq "model" && [info exists input_slews]} {
  set tolerance 0.020
  set reason "table interpolation gave at most 0.004 ns, a missing 5% derate 0.10 ns or more"
  set subject [file tail $::env(CHECK_MODEL)]
} elseif {$design eq "model"} {
  set tolerance 0.020
  set reason "each input pin's wire, lumped in the model, must be short enough to stay within it"
  set subject [file tail $::env(CHECK_MODEL)]
} else {
  set tolerance 0.002
  set reason "the hand-off delays are the project's rounded to 1 ps"
  set subject "the flat layout with [file tail $::env(CHECK_SDC)]"
}
puts "check_model: $subject against the flat layout ([file tail $::env(CHECK_FLAT)]), $mode mode, $corner corner"
if {[info exists input_slews]} {
  puts "check_model: inputs driven by ramps at the slews in [file tail $::env(CHECK_SLEWS)], no driving cells"
} elseif {$design eq "model"} {
  puts "check_model: inputs driven by the driving cells of [file tail $::env(CHECK_SDC)], through each pin's wire on the flat side"
}
puts "check_model: tolerance $tolerance ns: $reason"

# The mode bounds the resets by set_max_delay -ignore_clock_latency, which a
# model cannot follow, since its arcs hold the clock latency. Their rows are
# shown and not judged.
set unjudged [expr {$design eq "model" ? {resets} : {}}]

set flat {}
set channel [open $::env(CHECK_FLAT)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4} {
    error "check_model: unparsed line in $::env(CHECK_FLAT): $line"
  }
  dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $channel

set failures 0
puts [format "%-9s %-4s %-5s %9s %9s %9s" Group Side Check Flat Compared Diff]
foreach row $rows {
  lassign $row group side check slack
  set key [list $group $side $check]
  if {![dict exists $flat $key]} {
    puts "FAIL $key: not in the flat table"
    incr failures
    continue
  }
  set reference [dict get $flat $key]
  set diff "-"
  if {"none" ni [list $slack $reference]} {
    set diff [format %.3f [expr {$slack - $reference}]]
  }
  if {$group in $unjudged} {
    set verdict "NOTE $key: $slack against $reference, not judged"
  } elseif {$diff eq "-"} {
    set verdict "FAIL $key: no path (flat $reference, compared $slack)"
  } elseif {abs($diff) > $tolerance} {
    set verdict "FAIL $key: $slack against $reference, $diff ns off"
  } else {
    set verdict ""
  }
  puts [format "%-9s %-4s %-5s %9s %9s %9s" $group $side $check $reference $slack $diff]
  if {[string match FAIL* $verdict]} {
    incr failures
  }
  if {$verdict ne ""} {
    puts $verdict
  }
}

# Input pins, shown where they fail and by the worst of each check. A pin
# without a path on either side has no row to judge.
set pin_failures 0
set worst_pins {setup {} hold {}}
foreach row $pin_rows {
  lassign $row name side check slack
  set key [list $name $side $check]
  if {![dict exists $flat $key]} {
    set verdict "FAIL $key: not in the flat table"
  } else {
    set reference [dict get $flat $key]
    if {$slack eq "none" && $reference eq "none"} {
      continue
    }
    if {"none" in [list $slack $reference]} {
      set verdict "FAIL $name $check: no path (flat $reference, compared $slack)"
    } else {
      set diff [format %.3f [expr {$slack - $reference}]]
      if {[dict get $worst_pins $check] eq {} || abs($diff) > abs([lindex [dict get $worst_pins $check] 1])} {
        dict set worst_pins $check [list $name $diff $reference $slack]
      }
      set verdict [expr {abs($diff) > $tolerance ? "FAIL $name $check: $slack against $reference, $diff ns off" : ""}]
    }
  }
  if {$verdict ne ""} {
    if {$pin_failures < 8} {
      puts $verdict
    }
    incr pin_failures
  }
}
if {$pin_failures > 8} {
  puts "FAIL [expr {$pin_failures - 8}] more input pins off"
}
if {[llength $pin_rows] > 0} {
  set worst {}
  dict for {check entry} $worst_pins {
    if {$entry ne {}} {
      lassign $entry name diff reference slack
      lappend worst "$check $diff ns at $name ($slack against $reference)"
    }
  }
  puts "check_model: [expr {[llength $pin_rows] / 2}] input pins, worst [join $worst {, }]"
  incr failures $pin_failures
}

# ----------------------------------------------------------------------------
# Input loads
# ----------------------------------------------------------------------------
# The ramps leave the model's pin capacitances out of the slacks above, and
# a driving cell barely feels a few per cent of its load, so each is held to
# the load of its net on the flat layout, which the model carries to 1e-6 pF.
set load_failures 0
set summary "every group[expr {[llength $pin_rows] > 0 ? " and input pin" : ""}] within $tolerance ns"
if {$design eq "model" && [info exists input_loads]} {
  set load_tolerance 0.0001
  set model_loads {}
  foreach lib_pin [get_lib_pins -of_objects [get_property [get_cells u_block] liberty_cell]] {
    dict set model_loads [get_name $lib_pin] [get_property $lib_pin capacitance]
  }
  set worst_name ""
  set worst_diff 0.0
  dict for {name flat_load} $input_loads {
    if {![dict exists $model_loads $name]} {
      puts "FAIL $name load: no such pin in the model"
      incr load_failures
      continue
    }
    set model_load [dict get $model_loads $name]
    set diff [expr {$model_load - $flat_load}]
    if {$worst_name eq "" || abs($diff) > abs($worst_diff)} {
      set worst_name $name
      set worst_diff $diff
    }
    if {abs($diff) > $load_tolerance} {
      if {$load_failures < 8} {
        puts [format "FAIL %s load: %.6f pF against %.6f pF, %.6f pF off" $name $model_load $flat_load $diff]
      }
      incr load_failures
    }
  }
  if {$load_failures > 8} {
    puts "FAIL [expr {$load_failures - 8}] more input loads off"
  }
  puts [format "check_model: input loads against the flat nets, tolerance %s pF: %d pins, worst %s %.6f pF" \
    $load_tolerance [dict size $input_loads] $worst_name $worst_diff]
  append summary ", every input load within $load_tolerance pF"
}

if {$failures + $load_failures > 0} {
  set counts "$failures slacks outside $tolerance ns or missing"
  if {[info exists load_tolerance]} {
    append counts ", $load_failures input loads off"
  }
  puts "check_model: FAIL, $counts"
  exit 1
}
puts "check_model: PASS, $summary"
