# ----------------------------------------------------------------------------
# post_cts_lp.tcl  SRAM clock gates tapped a level early, then repair
# ----------------------------------------------------------------------------

# The tree balances each gate's output against the registers, so the gated
# macro clock came out up to 0.05 ns after their mean arrival. Each gate's
# clock pin moves from its leaf net to the net that feeds the leaf buffer,
# one tree level earlier, so the macro clock leads the registers. That gains
# hold at the macro's inputs and the half-cycle read capture, and the
# macro's input setup and the gate's enable pay for it.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    if {![regexp {__(clk)?buf_[0-9]+$} [[$leaf_buffer getMaster] getName]]} {
      error "post_cts_lp: [$leaf_buffer getName] ahead of [$gate getName] is no buffer"
    }
    set trunk_net [[$leaf_buffer findITerm A] getNet]
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $trunk_net
    $gate setDoNotTouch 1
    puts "Clock gate tap: [$gate getName] from [$leaf_net getName] to [$trunk_net getName]"
    incr moved
  }
}
puts "Clock gate taps moved: $moved"

# The wrapper's sdlclkp_1 drove each macro clock pin at 135 to 145 ps at tt,
# within 15 ps of the 150 ps limit, so each SRAM gate becomes an sdlclkp_4.
# That is done on the built tree, since a larger cell before placement moved
# the whole tree by 0.1 ns and out of the clock arrival window, and the gates
# are legalized where they stand and fixed again.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set sized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk0 clk1} {
      set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
      $gate setDoNotTouch 0
      $gate setPlacementStatus PLACED
      $gate swapMaster $gate_master
      lappend sized $gate
    }
  }
}
detailed_placement
foreach gate $sized {
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
}
puts "SRAM clock gates sized up: [llength $sized]"

# ----------------------------------------------------------------------------
# Tree driver
# ----------------------------------------------------------------------------
# With the SRAM input pins held to 0.5 ns, the register clock's tree came
# out 0.17 ns shorter than before, and no one cell at its root both drives
# the tree and brings the arrival into the window. CLOCK_TREE_DRIVERS names
# a cell that drives a clock's tree, and the grade's root delay cell (below)
# then drives only that cell.
if {[info exists ::env(CLOCK_TREE_DRIVERS)]} {
  foreach {clock cell} $::env(CLOCK_TREE_DRIVERS) {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    insert_buffer -net [$port_net getName] -buffer_cell $cell \
      -buffer_name ${clock}_tree_driver -net_name ${clock}_tree_driver
    puts "Clock tree driver: $cell added at the root of $clock"
  }
}

source [file join [file dirname [info script]] post_cts_90mhz.tcl]
