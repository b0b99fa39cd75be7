# ----------------------------------------------------------------------------
# report_clocks.tcl  Clock insertion delay and skew at every corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCKS_DB) $::env(CLOCKS_SDC)

set clocks   {clk_core clk_reg}
set corners  {slow fast}
set failures {}
set report   [open $::env(REPORTS_DIR)/$::env(CLOCKS_REPORT) w]

proc fail {text} {
  upvar 1 failures failures
  lappend failures $text
  puts "FAIL $text"
}

proc out {text} {
  upvar 1 report report
  puts $text
  puts $report $text
}

# ----------------------------------------------------------------------------
# Corners, clocks and parasitics
# ----------------------------------------------------------------------------
set loaded [lmap scene [sta::scenes] {$scene name}]
foreach corner $corners {
  if {$corner ni $loaded} {
    fail "corner $corner is not loaded (loaded: $loaded)"
    continue
  }
  set spef $::env(CLOCKS_SPEF_DIR)/6_final_$corner.spef
  if {![file exists $spef]} {
    fail "no parasitics for corner $corner ($spef)"
    continue
  }
  read_spef -corner $corner $spef
}

# A built tree has its port drive a root buffer or a few, never the sinks.
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "clock $clock is not defined"
    continue
  }
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads [llength [$port_net getITerms]]
  if {$loads > 4} {
    fail "clock $clock has no tree: its port drives $loads pins"
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Latency is read from the report of each clock and corner, rising edges. A
# report that does not parse is a failure, as is a clock without a tree.
out [format "%-9s %-5s %7s %9s %9s %11s %10s" Clock Corner Sinks "Min, ns" "Max, ns" "Spread, ns" "Skew, ns"]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set sinks [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
  foreach corner $corners {
    if {$corner ni $loaded} {
      continue
    }
    with_output_to_variable text {report_clock_latency -clock $clock -corner $corner -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
      fail "no latency of $clock at $corner in: [string range $text 0 200]"
      continue
    }
    with_output_to_variable text {report_clock_skew -clock $clock -corner $corner -digits 3}
    if {![regexp {([-\d.]+) setup skew} $text -> skew]} {
      fail "no skew of $clock at $corner in: [string range $text 0 200]"
      continue
    }
    if {$sinks == 0 || $late <= 0} {
      fail "clock $clock reaches no register at $corner ($sinks registers, latency $late ns)"
    }
    out [format "%-9s %-5s %7d %9.3f %9.3f %11.3f %10.3f" $clock $corner $sinks $early $late \
      [expr {$late - $early}] $skew]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAMs are no register sinks, so their clock pins are read one by one.
out ""
out [format "%-9s %-5s %7s %9s %9s" Clock Corner "Pins" "Min, ns" "Max, ns"]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] \
  -filter "name == clk0 || name == clk1"]
if {[llength $sram_pins] != 16} {
  fail "[llength $sram_pins] SRAM clock pins found, 16 expected"
}
foreach corner $corners {
  if {$corner ni $loaded} {
    continue
  }
  set early {}
  set late  {}
  foreach pin $sram_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> first last]} {
      fail "no arrival of clk_core at [get_full_name $pin] at $corner"
      continue
    }
    lappend early $first
    lappend late  $last
  }
  if {[llength $early] > 0} {
    out [format "%-9s %-5s %7d %9.3f %9.3f" clk_core $corner [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their registers
# ----------------------------------------------------------------------------
# Each macro's clock pins are set against the clock pins of the registers
# that launch into its inputs and capture its read data. A positive
# difference means the macro is clocked after those registers.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> first last]} {
    return {}
  }
  return [list $first $last]
}

# Registers are found by walking the netlist through combinational cells.
proc is_register {master} {
  regexp {__(s?e?df[a-z]|dlx|dlr|s?dlclkp)} [$master getName]
}

proc walk_registers {iterms direction} {
  set found   {}
  set visited {}
  set queue   $iterms
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach other [$net getITerms] {
      set wanted [expr {$direction eq "back" ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {!$wanted} {
        continue
      }
      set inst [$other getInst]
      if {[is_register [$inst getMaster]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "back" && [$next isInputSignal]) || ($direction ne "back" && [$next isOutputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  return [lmap name [dict keys $found] {get_pins -quiet "$name/CLK"}]
}

out ""
out [format "%-26s %-6s %-11s %9s %-11s %9s %-11s" Macro Corner "Clock, ns" Launching "Their clock" Capturing "Their clock"]
set srams [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
foreach corner $corners {
  if {$corner ni $loaded} {
    continue
  }
  set worst_launch  {}
  set worst_capture {}
  foreach sram $srams {
    set name    [get_full_name $sram]
    set inst    [[ord::get_db_block] findInst $name]
    set inputs  [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk0 clk1} ? $iterm : [continue]}}]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set launch  [walk_registers $inputs back]
    set capture [walk_registers $outputs forward]
    set macro   {}
    foreach pin [get_pins -of_objects $sram -filter "name == clk0 || name == clk1"] {
      lappend macro {*}[clock_arrival $pin $corner]
    }
    set rows {}
    foreach group [list $launch $capture] {
      set arrivals {}
      foreach pin $group {
        lappend arrivals {*}[clock_arrival $pin $corner]
      }
      if {[llength $group] == 0 || [llength $arrivals] != 2 * [llength $group]} {
        fail "$name at $corner: [llength $group] registers, [llength $arrivals] arrivals"
        set arrivals {0 0}
      }
      lappend rows [llength $group] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    if {[llength $macro] != 4} {
      fail "no clock arrival at $name at $corner"
      continue
    }
    lassign $rows launch_count launch_min launch_max capture_count capture_min capture_max
    set macro_min [tcl::mathfunc::min {*}$macro]
    set macro_max [tcl::mathfunc::max {*}$macro]
    out [format "%-26s %-6s %5.3f-%5.3f %9d %5.3f-%5.3f %9d %5.3f-%5.3f" $name $corner $macro_min $macro_max \
      $launch_count $launch_min $launch_max $capture_count $capture_min $capture_max]
    lappend worst_launch  [expr {$macro_max - $launch_min}] [expr {$macro_min - $launch_max}]
    lappend worst_capture [expr {$macro_max - $capture_min}] [expr {$macro_min - $capture_max}]
  }
  if {[llength $worst_launch] > 0} {
    out [format "%-26s %-6s macro after launch %.3f to %.3f ns, after capture %.3f to %.3f ns" all $corner \
      [tcl::mathfunc::min {*}$worst_launch] [tcl::mathfunc::max {*}$worst_launch] \
      [tcl::mathfunc::min {*}$worst_capture] [tcl::mathfunc::max {*}$worst_capture]]
  }
}

close $report
if {[llength $failures] > 0} {
  error "report_clocks: [llength $failures] failures"
}
puts "report_clocks: [llength $clocks] clocks at [llength $corners] corners"
