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
read_sdc $::env(CHECK_SDC)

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

if {[info exists ::env(CHECK_TABLE)]} {
  set channel [open $::env(CHECK_TABLE) w]
  foreach row $rows {
    puts $channel [format "%-9s %-4s %-5s %9s" {*}$row]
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
# A model differs from the flat layout where its tables are interpolated at
# the port's slew and load, and by the rounding of the hand-off arrivals to
# 1 ps. That came to 0.008 ns at most when the check was set up. A model
# without the 5% derate is 0.10 ns or more off at the outputs, so the
# tolerance lies between the two. The project's own mode files on the flat
# layout differ from the hand-off files only by that rounding.
if {$design eq "model"} {
  set tolerance 0.020
  set reason "table interpolation and 1 ps rounding gave at most 0.008 ns, a missing 5% derate 0.10 ns or more"
  set subject [file tail $::env(CHECK_MODEL)]
} else {
  set tolerance 0.002
  set reason "the hand-off delays are the project's rounded to 1 ps"
  set subject "the flat layout with [file tail $::env(CHECK_SDC)]"
}
puts "check_model: $subject against the flat layout ([file tail $::env(CHECK_FLAT)]), $mode mode, $corner corner"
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

if {$failures > 0} {
  puts "check_model: FAIL, $failures slacks outside $tolerance ns or missing"
  exit 1
}
puts "check_model: PASS, every group within $tolerance ns"
