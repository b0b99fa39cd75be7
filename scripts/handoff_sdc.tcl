# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Mode constraints flattened for hand-off, one corner
# ----------------------------------------------------------------------------

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Routed layout at the corner
# ----------------------------------------------------------------------------
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design clos_im
read_spef $::env(HANDOFF_SPEF)

# The mode is read as sign-off reads it on the built tree, so that each port
# budget refers to a register's clock pin.
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  set constraints_dir $::env(HANDOFF_CONSTRAINTS)
}
set mode_sdc [file join $constraints_dir $mode.sdc]
set ::clock_tree_built 1
read_sdc $mode_sdc

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# A delay with a reference pin counts from the clock arrival at that pin,
# late for -max and early for -min. Those arrivals are written out below.
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "handoff_sdc: $clock has no reference register ($words), so the tree is not seen"
  }
  set pin [lindex $words end]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict set arrivals $clock [list [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
# Each file is read as comment lines, blank lines and whole commands. The
# files that a mode sources are written in place, their variables are
# replaced by their values, and the helper that finds the reference register
# is left out with its calls. Anything else that is not a plain constraint
# stops the script, so that no line is dropped unseen.
set sdc_commands {
  all_clocks all_inputs all_outputs create_clock create_generated_clock
  current_design group_path set_case_analysis set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty
  set_disable_timing set_drive set_driving_cell set_false_path
  set_input_delay set_input_transition set_load set_max_capacitance
  set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock
  set_timing_derate
}

proc file_items {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set items {}
  set command ""
  foreach line $lines {
    set text [string trim $line]
    if {$command eq "" && $text eq ""} {
      lappend items {blank {}}
    } elseif {$command eq "" && [string index $text 0] eq "#"} {
      lappend items [list comment $text]
    } else {
      append command $line \n
      if {[info complete $command]} {
        lappend items [list command [string trim $command]]
        set command ""
      }
    }
  }
  if {$command ne ""} {
    error "handoff_sdc: $path ends inside a command"
  }
  return $items
}

proc is_rule {item} {
  lassign $item kind text
  return [expr {$kind eq "comment" && [regexp {^#\s*-{20,}$} $text]}]
}

# A delay from a reference register becomes a delay from the clock edge.
proc port_delay {command} {
  global edges arrivals
  if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} \
          $command -> name variable side budget rest]} {
    error "handoff_sdc: no port delay with one -max or -min in: $command"
  }
  if {![dict exists $edges $variable]} {
    error "handoff_sdc: \$$variable is no clock edge in: $command"
  }
  set clock [dict get $edges $variable]
  lassign [dict get $arrivals $clock] pin early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$name eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  set delay [format %.3f [expr {abs($delay) < 0.0005 ? 0.0 : $delay}]]
  return "$name -clock $clock -$side $delay $rest"
}

proc plain_command {command} {
  global values sdc_commands
  if {[string first "\{*\}" $command] >= 0} {
    set command [port_delay $command]
  }
  foreach name [regexp -all -inline {\$\w+} $command] {
    set name [string range $name 1 end]
    if {![dict exists $values $name]} {
      error "handoff_sdc: no value for \$$name in: $command"
    }
  }
  if {[string first "\$" $command] >= 0} {
    set command [regsub -all { {2,}} $command " "]
  }
  set names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} [dict keys $values]]
  set command [string map [concat {*}[lmap name $names {list "\$$name" [dict get $values $name]}]] $command]
  if {[lindex [split $command] 0] ni $sdc_commands} {
    error "handoff_sdc: not a plain constraint: $command"
  }
  return $command
}

# Returns the lines that stand for one command of the mode's files, or
# "keep" for a variable, whose comment then goes with the next command.
proc command_lines {command} {
  global values edges constraints_dir
  if {[regexp {^set\s+(\w+)\s+(.*)$} $command -> name value]} {
    if {$name eq "constraints_dir"} {
      return {}
    }
    if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
      dict set edges $name $clock
      return keep
    }
    if {[regexp {^[-0-9.]+$} $value] || [regexp {^\[get_\w+ [^$]*\]$} $value]} {
      dict set values $name $value
      return keep
    }
    error "handoff_sdc: unknown variable in: $command"
  }
  if {[regexp {^source\s+\[file join \$constraints_dir ((?:\.\. )?\S+)\]$} $command -> name]} {
    return [flatten [file normalize [file join $constraints_dir {*}$name]] 1]
  }
  if {[regexp {^source\s+\S+/signoff/sdc\.tcl$} $command]} {
    return {}
  }
  if {[regexp {^if \{!\[file exists \[file join \$constraints_dir} $command]} {
    return {}
  }
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{(.*)\}$} $command -> body]} {
    return [lmap line [split [string trim $body] \n] {plain_command [string trim $line]}]
  }
  return [list [plain_command $command]]
}

proc flatten {path inner} {
  set items [file_items $path]
  if {![is_rule [lindex $items 0]] || ![is_rule [lindex $items 2]]} {
    error "handoff_sdc: $path has no ruled banner"
  }
  set rule [lindex $items 0 1]
  set title [regsub {^#\s*\S+\s+} [lindex $items 1 1] ""]
  set items [lrange $items 3 end]

  # A sourced file's banner becomes a section title, unless a title follows.
  set lines {}
  if {$inner} {
    set next [lsearch -exact -inline -not $items {blank {}}]
    if {![is_rule $next]} {
      lappend lines "" $rule "# $title" $rule
    }
  }

  # Comment lines right above a command that is left out go with it.
  set comments {}
  foreach item $items {
    lassign $item kind text
    switch $kind {
      blank {
        lappend lines {*}$comments ""
        set comments {}
      }
      comment {
        lappend comments $text
      }
      command {
        set expanded [command_lines $text]
        if {$expanded eq "keep"} {
          continue
        }
        if {[llength $expanded]} {
          lappend lines {*}$comments {*}$expanded
        }
        set comments {}
      }
    }
  }
  lappend lines {*}$comments
  return $lines
}

set values {}
set edges {}
set body [flatten $mode_sdc 0]

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
set layout_digest [string range [lindex [exec sha256sum $::env(HANDOFF_LAYOUT)] 0] 0 15]
set spef_name [file tail $::env(HANDOFF_SPEF)]
set name [file tail $output]
set rule "# [string repeat - 76]"
set libraries [lmap library $::env(HANDOFF_LIBS) {file rootname [file tail $library]}]
set header [list $rule "# $name  Hand-off constraints, $mode mode, $corner corner" $rule \
  "# Generated by scripts/handoff_sdc.tcl from constraints/$mode.sdc and the" \
  "# files it sources. Rebuild it with make views-sdc rather than edit it." \
  "#" \
  "# Port budgets count from the mean clock arrival at the registers. Each" \
  "# input delay below is its budget plus the clock arrival at the register" \
  "# nearest that mean, and each output delay its budget less that arrival," \
  "# late for -max and early for -min, as the mode reads them with a" \
  "# reference pin. The arrivals hold for one layout and corner only." \
  "#" \
  "#   Layout      [file tail $::env(HANDOFF_LAYOUT)], sha256 $layout_digest..." \
  "#   Parasitics  $spef_name" \
  "#   Corner      $corner: [lindex $libraries 0]," \
  {*}[lmap library [lrange $libraries 1 end] {string cat "#               " $library}] \
  "#" \
  [format "# %-9s %-48s %6s %6s %6s" Clock "Register clock pin" Early Late Mean] ]
dict for {clock arrival} $arrivals {
  lassign $arrival pin early late mean
  lappend header [format "# %-9s %-48s %6.3f %6.3f %6.3f" $clock $pin $early $late $mean]
}
lappend header "#" "# Times in ns. Mean is that of every register of the clock, midway between" "# its early and late arrival."

# Runs of blank lines are closed up.
set text [regsub -all {\n{3,}} [join [concat $header $body] \n] "\n\n"]
set channel [open $output w]
puts $channel [string trim $text]
close $channel
puts "handoff_sdc: wrote $output, [llength [split $text \n]] lines"
