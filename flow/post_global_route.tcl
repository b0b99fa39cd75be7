# ----------------------------------------------------------------------------
# post_global_route.tcl  Antenna repair and overflow check of global route
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A margin of 30% keeps nets clear of the limit after detailed routing, which
# lengthens some of them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The router goes on where crowded edges still have free tracks, and leaves a
# marker for each such edge in the database. Its report file keeps the
# markers of an earlier route when a route stores none, so the markers are
# cleared before each route and counted in the database after it.
proc route_overflow {args} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route {*}$args
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# An empty session of edits reports the routes as the repairs left them.
set congestion $::env(REPORTS_DIR)/5_1_grt_final_congestion.rpt
global_route -start_incremental
set edges [route_overflow -end_incremental -congestion_report_file $congestion]

# The repairs of this stage add, size and move cells, and the incremental
# routes after them left overflow in some runs that a full route cleared.
# Timing is left out of that route, since the repairs are done and the
# critical nets kept short detours at the cost of the crowded mouths.
if {$edges > 0} {
  puts "Global route: $edges edges over capacity after the repairs, all nets routed again"
  set edges [route_overflow -congestion_iterations 50 -critical_nets_percentage 0 \
    -congestion_report_file $congestion]
}
if {$edges > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global route: $edges gcell edges over capacity, listed in $congestion"
}
puts "Global route: no gcell edge over capacity"

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
