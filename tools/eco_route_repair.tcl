# ===========================================================================
# eco_route_repair.tcl : ECO repair on extracted wires
# ===========================================================================

# Nets that the ECO routed again come out longer where the lane is crowded,
# and the repairs before routing saw only estimates of them. The layout
# tool's own routed repair therefore runs once more on extracted wires, with
# the ECO's slew and hold margins. It may only size and buffer: no cone of
# logic is rebuilt, no buffer removed and no cell moved, so that the frozen
# logic and the share of changed cells hold.
repair_routed_timing -rounds 6 -more_rounds -hold_margin $::env(B0_HOLD_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_remap -skip_buffer_removal -skip_cell_moves} \
  -design_args [list -slew_margin $::env(B0_SLEW_MARGIN)] \
  -route_args $::b0_route_args

utl::info FLW 967 "ECO routed: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
