# ===========================================================================
# top_hold_repair.tcl : the layout tool's hold options in every repair
# ===========================================================================

# The stock stages call one helper for their repairs; the top adds its own
# hold options to it (LAYOUT_HOLD_ARGS, set with the tool settings).
if {[info exists ::env(LAYOUT_HOLD_ARGS)] && $::env(LAYOUT_HOLD_ARGS) ne ""
    && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}$::env(LAYOUT_HOLD_ARGS)
  }
}
