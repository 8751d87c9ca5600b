# ===========================================================================
# route_repair.tcl : setup, hold and limits on extracted wires
# ===========================================================================

# Misses that only the routed wires show are repaired with the layout tool's
# own routed repair, to the same hold margin as after the tree, and the
# touched nets are routed again. A level's own hold options
# (LAYOUT_HOLD_ARGS) go to its hold repairs.
set repair_args [list -hold_margin $::env(LAYOUT_HOLD_MARGIN)]
if {[info exists ::env(LAYOUT_HOLD_ARGS)] && $::env(LAYOUT_HOLD_ARGS) ne ""} {
  lappend repair_args -hold_args $::env(LAYOUT_HOLD_ARGS)
}
repair_routed_timing {*}$repair_args -extract_args [list -ext_model_file $::env(RCX_RULES)]

# A level's own step for clock slew on the routed wires, which needs a closed
# route; the repair runs again when the step changed the tree.
if {[info exists ::env(ROUTE_CLOCK_TCL)]} {
  source $::env(ROUTE_CLOCK_TCL)
  if {$clock_changes > 0} {
    repair_routed_timing {*}$repair_args -extract_args [list -ext_model_file $::env(RCX_RULES)]
  }
}

utl::info FLW 986 "routed: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# A level's own step for router markers left after the repair
if {[info exists ::env(ROUTE_MARKERS_TCL)]} {
  source $::env(ROUTE_MARKERS_TCL)
}
