# ===========================================================================
# route_repair.tcl : setup, hold and limits on extracted wires
# ===========================================================================

# Misses that only the routed wires show are repaired with the layout tool's
# own routed repair, to the same hold margin as after the tree, and the
# touched nets are routed again.
repair_routed_timing -hold_margin $::env(LAYOUT_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

utl::info FLW 986 "routed: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
