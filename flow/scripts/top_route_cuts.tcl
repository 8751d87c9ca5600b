# ===========================================================================
# top_route_cuts.tcl : router markers, then V6 cut pairs at lane pins
# ===========================================================================

source $::env(FLOW_DIR)/scripts/route_markers.tcl

# A pair left after those rounds stands where the router steps between the
# first M6 track outside a lane's edge and the pin's own track through M7.
# Moved off one M7 track, it comes back on the next, so these rounds keep
# their keep-outs: each pair gets one on M6 over the outer cut's track,
# 0.3 um to either side, which leaves the router the stack straight down
# onto the pin, and one on M7 over the pair. All are removed at the end.
set cut_layers [list [[[ord::get_db] getTech] findLayer M6] [[[ord::get_db] getTech] findLayer M7]]
set cut_kept {}
set cut_middle [expr {[[$marker_block getDieArea] yMax] / 2.0 / $marker_dbu}]
for {set round 0} {$round < 4} {incr round} {
  set cut_nets {}
  set found 0
  foreach pair [cut_pairs $cut_def] {
    lassign $pair x1 y1 x2 y2 first second
    lappend cut_nets $first $second
    incr found
    # The outer cut is the one farther from the middle of the die
    set outer_y [expr {abs($y1 - $cut_middle) > abs($y2 - $cut_middle) ? $y1 : $y2}]
    lappend cut_kept [odb::dbObstruction_create $marker_block [lindex $cut_layers 0] \
      [expr {round(($x1 - 0.3) * $marker_dbu)}] [expr {round(($outer_y - 0.04) * $marker_dbu)}] \
      [expr {round(($x1 + 0.3) * $marker_dbu)}] [expr {round(($outer_y + 0.04) * $marker_dbu)}]]
    lappend cut_kept [odb::dbObstruction_create $marker_block [lindex $cut_layers 1] \
      [expr {round(($x1 - 0.1) * $marker_dbu)}] [expr {round(([tcl::mathfunc::min $y1 $y2] - 0.1) * $marker_dbu)}] \
      [expr {round(($x1 + 0.1) * $marker_dbu)}] [expr {round(([tcl::mathfunc::max $y1 $y2] + 0.1) * $marker_dbu)}]]
  }
  set cut_nets [lsort -unique $cut_nets]
  utl::info FLW 969 "V6 cut pairs under 45 nm with kept keep-outs, round $round: $found, nets [join $cut_nets {, }]"
  if {$found == 0} {
    break
  }
  route_nets_again $marker_block $cut_nets
}
foreach keepout $cut_kept {
  odb::dbObstruction_destroy $keepout
}
file delete $cut_def
