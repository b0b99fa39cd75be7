# ----------------------------------------------------------------------------
# post_cts_90mhz.tcl  Repair after the tree, with port buffers kept
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock delays
# ----------------------------------------------------------------------------
# The chip balances its tree against the mean arrivals of release 1.1 at
# the port registers: 2.546 and 0.953 ns for clk_core, 0.986 and 0.364 ns
# for clk_reg, at ss and ff (integration notes), which release 1.1's own
# sign-off run measured as 2.595, 0.980, 1.006 and 0.373 ns. The grade's
# trees arrive earlier, so one buffer at each root brings them within
# 0.05 ns of both, before the constraints count the port budgets from them.
# The cells were chosen by timing the built layout with each in place, and
# a variant with a tree of its own names its own in CLOCK_DELAY_CELLS.
set delay_cells {clk_core sky130_fd_sc_hd__buf_4 clk_reg sky130_fd_sc_hd__clkbuf_2}
if {[info exists ::env(CLOCK_DELAY_CELLS)]} {
  set delay_cells $::env(CLOCK_DELAY_CELLS)
}
foreach {clock cell} $delay_cells {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $cell \
    -buffer_name ${clock}_delay -net_name ${clock}_delay
  puts "Clock delay: $cell added at the root of $clock"
}

source [file join [file dirname [info script]] post_cts.tcl]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# At the grade's period the repair rebuilt the buffer of rst_reg_n into its
# loads, and every port that switches must meet a buffer first. An input
# whose net reaches anything but one buffer, inverter or delay cell gets a
# buffer again.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[string match clk_* [$bterm getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name port_buffer_$name -net_name port_net_$name
  puts "Port buffer added: [$bterm getName] drove [llength $loads] loads"
  incr added
}
if {$added} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
puts "Port buffers added after repair: $added"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Mean arrival at the port registers on placement estimates, for the record
# against the sign-off figures on extracted wires
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    puts [format "Clock arrival: %s %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
