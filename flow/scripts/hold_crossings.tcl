# ===========================================================================
# hold_crossings.tcl : wires between partitions kept whole until routing
# ===========================================================================

# The placement estimate closes the area over a partition to every wire,
# so repair buffers a net that crosses one along a way round the partition,
# at several times its length. Point-to-point nets on partition pins are
# therefore left unbuffered here, and released to repair once global routes
# give their real way.

set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2 || $terms > 3} {
    continue
  }
  set on_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_partition 1
    }
  }
  if {$on_partition} {
    $net setDoNotTouch 1
    odb::dbBoolProperty_create $net held_crossing 1
    incr held
  }
}
utl::info FLW 961 "$held nets on partition pins held from buffering"
