# ----------------------------------------------------------------------------
# views.tcl  Timing model and netlist of the final layout
# ----------------------------------------------------------------------------

# One corner is loaded in each session, since a model written with several
# takes clock-to-output times from the slow one.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set views  $::env(VIEWS_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef

# ----------------------------------------------------------------------------
# Functional mode on the built tree
# ----------------------------------------------------------------------------
# The driving cells are skipped, because they name the slow library and the
# model would carry their delay in every arc. The port budgets do not enter
# the model.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set model [file join $views clos_im_$corner.lib]
write_timing_model -corner $corner -library_name clos_im_$corner $model

set libraries [lmap library $::env([string toupper $corner]_LIB_FILES) {file rootname [file tail $library]}]
set layout_digest [string range [lindex [exec sha256sum $::env(RESULTS_DIR)/6_final.odb] 0] 0 15]
set header [list \
  "/*" \
  " * clos_im_$corner.lib  Timing model of clos_im, func mode, $corner corner" \
  " *" \
  " * Corner       $corner: [lindex $libraries 0]," \
  {*}[lmap library [lrange $libraries 1 end] {string cat " *              " $library ","}] \
  " *              parasitics 6_final_$corner.spef" \
  " * Mode         func, from [regsub {^.*/(constraints(/.*)?)$} $::env(CONSTRAINTS_DIR) {\1}]/func.sdc: scan_en and test_mode held at 0" \
  " * Layout       6_final.odb, sha256 $layout_digest..., routed" \
  " * Written      write_timing_model in a session that loads this corner" \
  " *              alone; this comment was added after writing" \
  " *" \
  " * Paths through the eight SRAM macros rest on the macro's typical-only" \
  " * Liberty (TT, 1.8 V, 25 C), which sign-off derates by 10%, so any arc" \
  " * through them is an estimate. No port arc passes an SRAM, since every" \
  " * input is registered and every output comes from a register. The" \
  " * minimum_period of each clock comes from internal paths, which may pass" \
  " * an SRAM." \
  " *" \
  " * The arcs carry no derate. Time the model with the block's 5% derates" \
  " * on cell delays in place, as the hand-off constraints set them." \
  " *" \
  " * Scan pins are timed, and their arcs hold in shift mode too, because the" \
  " * timer keeps the scan data checks with scan_en at 0. check_model compares" \
  " * the scan pins with the flat layout in both modes. scan_en and test_mode" \
  " * are static and have no arcs." \
  " *" \
  " * rst_core_n and rst_reg_n have setup arcs, from the recovery checks of" \
  " * their reset synchronizers, which include the clock latency. The mode" \
  " * bounds the resets by set_max_delay -ignore_clock_latency, which the" \
  " * model cannot follow, so time them on the flat netlist." \
  " */"]

set channel [open $model]
set text [read $channel]
close $channel
set first [string first \n $text]
set channel [open $model w]
puts -nonewline $channel [string range $text 0 $first]
puts $channel [join $header \n]
puts -nonewline $channel [string range $text $first+1 end]
close $channel

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Cells without signal pins (fill, tap, decap) are left out. The antenna
# diodes stay, since the parasitics name their pins.
if {$corner eq "slow"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views clos_im.v]
}
