# ===========================================================================
# release_crossings.tcl : wires between partitions back to repair
# ===========================================================================

set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net held_crossing]
  if {$mark ne "NULL"} {
    $net setDoNotTouch 0
    odb::dbProperty_destroy $mark
    incr released
  }
}
utl::info FLW 962 "$released nets on partition pins released to repair"

source $::env(FLOW_DIR)/scripts/top_hold_repair.tcl
