# ----------------------------------------------------------------------------
# release_channels.tcl  Channel density limits off before legalization
# ----------------------------------------------------------------------------

# The channel limits guide global placement only. Legalization would count
# the taps under them as faults, so they are removed before it.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Channel density limits released: $released"
