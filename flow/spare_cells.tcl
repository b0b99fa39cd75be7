# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell clusters over the standard-cell rows
# ----------------------------------------------------------------------------

# Instances are named spare_x<column>y<row>_<role> and each cluster's tie net
# spare_x<column>y<row>_lo, such as spare_x3y2_inv0 and spare_x3y2_lo, with
# columns and rows of the cluster grid counted from its southwest corner.
namespace eval ::spare {
  variable prefix spare
  variable levels [dict create]
  variable samples {}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The cluster places aim 10 um inside the reach, which leaves room for the
# legalizer to move the cells of a cluster.
set reach_um    200.0
set aim_um      190.0
set merge_um     60.0
set sample_um    10.0
set max_columns  12
set max_rows     12

# The rows stop 10 um clear of every SRAM, which makes its halo.
set halo_um      10.0

# Role and master, in the order the cells are laid along the row
set cluster_cells {
  tie   sky130_fd_sc_hd__conb_1
  flop0 sky130_fd_sc_hd__dfrtp_1
  mux0  sky130_fd_sc_hd__mux2_1
  inv0  sky130_fd_sc_hd__inv_2
  inv1  sky130_fd_sc_hd__inv_2
  buf0  sky130_fd_sc_hd__buf_2
  buf1  sky130_fd_sc_hd__buf_2
  nand0 sky130_fd_sc_hd__nand2_1
  nor0  sky130_fd_sc_hd__nor2_1
  and0  sky130_fd_sc_hd__and2_1
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Sorted, merged intervals less one span
proc spare_cut {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$a < $low} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc spare_merge {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $result] > 0 && $a <= [lindex $result end 1]} {
      lset result end 1 [expr {max($b, [lindex $result end 1])}]
    } else {
      lappend result $interval
    }
  }
  return $result
}

# Place of a cluster's row strip nearest a target: {distance x y}, with x the
# strip's left edge on the site grid of its row
proc spare_nearest {target_x target_y width height site} {
  set best {}
  dict for {y level} $::spare::levels {
    set origin [dict get $level origin]
    set dy [expr {$y + $height / 2.0 - $target_y}]
    if {$best ne {} && abs($dy) >= [lindex $best 0]} {
      continue
    }
    foreach interval [dict get $level free] {
      lassign $interval a b
      set x [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
      if {$x < $a || $x + $width > $b} {
        continue
      }
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

# Largest distance from a sample to its nearest cluster centre, with that sample
proc spare_worst {centres} {
  set worst 0.0
  set where {}
  foreach sample $::spare::samples {
    lassign $sample sx sy
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {($sx - $cx) ** 2 + ($sy - $cy) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $sample
    }
  }
  return [list [expr {sqrt($worst)}] $where]
}

# ----------------------------------------------------------------------------
# Free row area
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[string match "${::spare::prefix}_*" [$inst getName]]} {
    error "spare_cells: the block already holds spare cells, such as [$inst getName]"
  }
}

# SRAMs with their halos, and the full placement blockages. Partial ones
# only limit density during global placement, and are released before
# legalization.
set halo [expr {round($halo_um * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set row_spans [dict create]
set site      0
set height    0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site   [[$row getSite] getWidth]
  set height [$box dy]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
if {[dict size $row_spans] == 0} {
  error "spare_cells: the block has no rows"
}

dict for {y spans} $row_spans {
  set intervals [spare_merge [lmap span $spans {lrange $span 0 1}]]
  set free $intervals
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y + $height && $y2 > $y} {
      set free [spare_cut $free $x1 $x2]
    }
  }
  dict set ::spare::levels $y [dict create rows $intervals free $free \
    origin [lindex [lsort -integer -index 0 $spans] 0 0] orient [lindex $spans 0 2]]
}

# ----------------------------------------------------------------------------
# Samples of the standard-cell area
# ----------------------------------------------------------------------------
# Points on a grid from the core's southwest corner, kept where they lie in
# a row and outside every obstacle
set step     [expr {round($sample_um * $dbu)}]
set row_base [tcl::mathfunc::min {*}[dict keys $::spare::levels]]
for {set sy [$core yMin]} {$sy <= [$core yMax]} {incr sy $step} {
  for {set sx [$core xMin]} {$sx <= [$core xMax]} {incr sx $step} {
    set in_row 0
    set below [expr {$row_base + (($sy - $row_base) / $height) * $height}]
    foreach y [list $below [expr {$below - $height}]] {
      if {![dict exists $::spare::levels $y] || $sy > $y + $height} {
        continue
      }
      foreach interval [dict get $::spare::levels $y rows] {
        if {$sx >= [lindex $interval 0] && $sx <= [lindex $interval 1]} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      continue
    }
    set blocked 0
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$sx >= $x1 && $sx <= $x2 && $sy >= $y1 && $sy <= $y2} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend ::spare::samples [list $sx $sy]
    }
  }
}
if {[llength $::spare::samples] == 0} {
  error "spare_cells: no sample of the standard-cell area"
}

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# The conb_1 tie cell keeps a free site on each side (rule npc.2), so the
# strip has room for it.
set strip_width 0
foreach {role master_name} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no LEF master $master_name"
  }
  set strip_width [expr {$strip_width + [$master getWidth]}]
}
set strip_width [expr {$strip_width + 2 * $site}]

# Grids are tried from the fewest points on, and only those whose own cells
# are within the aim from their centres. A point that falls on an SRAM, its
# halo or a blockage moves to the nearest free row area. A point that lands
# within the merge distance of a cluster already set adds little reach, so it
# is dropped; points that did not move are set first.
set core_width  [$core dx]
set core_height [$core dy]
set aim         [expr {$aim_um * $dbu}]
set grids {}
for {set columns 1} {$columns <= $max_columns} {incr columns} {
  for {set rows 1} {$rows <= $max_rows} {incr rows} {
    set pitch_x [expr {double($core_width) / $columns}]
    set pitch_y [expr {double($core_height) / $rows}]
    if {hypot($pitch_x / 2, $pitch_y / 2) <= $aim} {
      lappend grids [list [expr {$columns * $rows}] [expr {abs($pitch_x - $pitch_y)}] $columns $rows]
    }
  }
}

set chosen {}
foreach grid [lsort -integer -index 0 [lsort -real -index 1 $grids]] {
  lassign $grid count skew columns rows
  set pitch_x [expr {double($core_width) / $columns}]
  set pitch_y [expr {double($core_height) / $rows}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      set place [spare_nearest $target_x $target_y $strip_width $height $site]
      if {$place eq {}} {
        error "spare_cells: no free row area holds a strip of [expr {$strip_width / double($dbu)}] um"
      }
      lappend points [concat [list $column $row] $place]
    }
  }
  set clusters {}
  set dropped  0
  foreach point [lsort -real -index 2 $points] {
    lassign $point column row moved x y
    set cx [expr {$x + $strip_width / 2.0}]
    set cy [expr {$y + $height / 2.0}]
    set near 0
    foreach cluster $clusters {
      if {hypot($cx - [lindex $cluster 5], $cy - [lindex $cluster 6]) < $merge_um * $dbu} {
        set near 1
        break
      }
    }
    if {$near} {
      incr dropped
    } else {
      lappend clusters [list $column $row $moved $x $y $cx $cy]
    }
  }
  lassign [spare_worst [lmap cluster $clusters {lrange $cluster 5 6}]] worst where
  puts [format "spare_cells: grid %d x %d, pitch %.1f x %.1f um: %d clusters, %d merged, worst distance %.1f um over %d samples" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $clusters] $dropped \
    [expr {$worst / $dbu}] [llength $::spare::samples]]
  if {$worst <= $aim} {
    set chosen [lsort -integer -index 0 [lsort -integer -index 1 $clusters]]
    break
  }
}
if {$chosen eq {}} {
  error "spare_cells: no grid up to $max_columns x $max_rows brings every sample within $aim_um um"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input is tied low. The flop's RESET_B low holds it in reset, so its
# output stays 0 whatever its clock pin sees. Outputs stay open. The flop is
# left without dont_touch, since a dont_touch flop can stop the clock tree
# builder (ODB-0370).
#
# Where SPARE_FLOP_CLOCK names a clock port, each flop's clock pin joins that
# port's net instead, with its reset held off by the tie cell's high output,
# so the tree builder balances it and a later metal-only change finds it on
# a timed leaf.
set flop_clock_net NULL
if {[info exists ::env(SPARE_FLOP_CLOCK)] && $::env(SPARE_FLOP_CLOCK) ne ""} {
  set clock_port [$block findBTerm $::env(SPARE_FLOP_CLOCK)]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare_cells: no clock port $::env(SPARE_FLOP_CLOCK) with a net"
  }
  set flop_clock_net [$clock_port getNet]
}

set cells 0
set area  0
foreach cluster $chosen {
  lassign $cluster column row moved x y
  set name  "${::spare::prefix}_x${column}y${row}"
  set level [dict get $::spare::levels $y]
  set tie_net [odb::dbNet_create $block "${name}_lo"]
  if {$flop_clock_net ne "NULL"} {
    set high_net [odb::dbNet_create $block "${name}_hi"]
  }
  set left $x
  foreach {role master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master "${name}_$role"]
    if {$role eq "tie"} {
      incr left $site
    }
    $inst setOrient [dict get $level orient]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    if {$role eq "tie"} {
      incr left $site
      [$inst findITerm LO] connect $tie_net
      if {$flop_clock_net ne "NULL"} {
        [$inst findITerm HI] connect $high_net
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$role eq "flop0" && $flop_clock_net ne "NULL"} {
      [$inst findITerm CLK] connect $flop_clock_net
      [$inst findITerm RESET_B] connect $high_net
    }
    if {$role ne "flop0"} {
      $inst setDoNotTouch 1
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts [format "spare_cells: %-12s at %8.2f %8.2f um, %6.1f um from its grid point" $name \
    [expr {($x + $strip_width / 2.0) / $dbu}] [expr {($y + $height / 2.0) / $dbu}] [expr {$moved / $dbu}]]
}

global_connect

puts [format "spare_cells: worst distance %.1f um from a sample at %.2f %.2f um, reach %.0f um" \
  [expr {$worst / $dbu}] [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}] $reach_um]
puts [format "spare_cells: %d clusters, %d cells, %.1f um2" [llength $chosen] $cells $area]
