# ----------------------------------------------------------------------------
# supply_check.tcl  Supply connectivity after the grid and after placement
# ----------------------------------------------------------------------------

# Every supply pin of every instance must be on a supply net of its kind.
set open_pins {}
set placed    1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "supply_check: [llength $open_pins] supply pins on no supply net of their kind, such as [lindex $open_pins 0]"
}

# Every strap and rail must reach the met5 pins, and every placed cell the
# rails. Before the cells are placed only the grid itself is checked.
foreach net {VDD VSS} {
  if {$placed} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
