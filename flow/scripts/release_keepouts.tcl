# ===========================================================================
# release_keepouts.tcl : partial blockages off after global placement
# ===========================================================================

# The detailed placer takes a partial blockage as hard and refuses the taps
# under it. Its work is done once the global placement has left the sites
# free, so it is removed here.

set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && $density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 941 "released $released partial blockages"
