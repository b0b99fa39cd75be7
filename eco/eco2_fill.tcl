# ----------------------------------------------------------------------------
# eco2_fill.tcl  Spliced layout of release 2.1 as the fill stage
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_SPLICED_DEF)

set block [ord::get_db_block]
set channel [open $::env(ECO2_CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

# ----------------------------------------------------------------------------
# Design rules and antennas
# ----------------------------------------------------------------------------
set reports $::env(ECO2_FILL_REPORTS)

# The rule check covers the box of each changed net's wires, with 5 um
# around it, one net at a time.
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set findings 0
set report $reports/eco2_drc_final.rpt
set channel [open $report w]
foreach name $changed {
  set net [$block findNet $name]
  set box [[$net getWire] getBBox]
  if {$box eq "NULL"} {
    error "eco2_fill: changed net $name has no wires"
  }
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set file $reports/eco2_drc_net.rpt
  drt::check_drc -output_file $file -box $area -marker_name eco2_check
  set category [$block findMarkerCategory eco2_check]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$count > 0} {
    set net_report [open $file]
    puts $channel "# $name: $count"
    puts $channel [read $net_report]
    close $net_report
  }
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  incr findings $count
}
close $channel
puts "eco2_fill: $findings rule findings around the [llength $changed] changed nets"
if {$findings > 0} {
  error "eco2_fill: $findings rule findings, listed in $report"
}

set antennas [check_antennas -report_file $reports/eco2_antennas_final.log]
puts "eco2_fill: $antennas nets break an antenna rule"
if {$antennas > 0} {
  error "eco2_fill: $antennas antenna violations, listed in $reports/eco2_antennas_final.log"
}

write_db $::env(ECO2_FILL_DB)
puts "eco2_fill: [file tail $::env(ECO2_FILL_DB)] written"
