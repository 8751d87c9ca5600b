# ===========================================================================
# macro_pin_access.tcl : plain macros moved onto the M5 track phase
# ===========================================================================

# M5 tracks stand 0.012 um past every multiple of 0.048 um. A mirrored
# register file on that grid has its pin column end 0.004 um short of a
# track, so the router's access via lands beside the macro. A plain one has
# a track in the middle of its pins, and the via there touches the macro's
# M4 supply bars (762 shorts and spacing faults at the east macros of the
# routed lane, none at the west). Each plain macro is moved 0.016 um east
# before detailed routing, which matches the mirrored ones. The move is
# made here and not in the floorplan, because the lane's placement changes
# widely with any change of its inputs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(0.016 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getOrient] ne "R0"} {
    continue
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  if {$x % round(0.048 * $dbu) == $shift} {
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  incr moved
}
utl::info FLW 995 "$moved plain register file macros moved 0.016 um east for pin access"
