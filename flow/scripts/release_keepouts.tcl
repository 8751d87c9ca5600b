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

# Output registers held at their pins go back to the legalizer
set freed 0
foreach inst [$block getInsts] {
  set mark [odb::dbBoolProperty_find $inst held_port_register]
  if {$mark ne "NULL"} {
    $inst setPlacementStatus PLACED
    odb::dbProperty_destroy $mark
    incr freed
  }
}
utl::info FLW 942 "released $freed output registers"
