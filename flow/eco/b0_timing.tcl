# ===========================================================================
# b0_timing.tcl : A0 parasitics under the B0 constraints
# ===========================================================================

# scan_en is left free, as in the A0 repairs, so that the shift paths into
# SI are timed and repaired for hold along with the functional ones.
#
# The parasitics are read before the constraints, because the port budgets
# count from the mean clock arrival, and the register nearest that mean is
# picked when the constraints are read: on the lane, without parasitics it
# is another one, 4.7 ps below the mean at the slow corner, which took the
# lane's A0 setup from +1.6 to +1.0 ps. They are read again after the
# constraints, as sign-off does, so that no load set by the constraints is
# timed on stale parasitics (which this tool does not do, and the open timer
# does).
set spef $::env(RESULTS_DIR)/a0_final.spef
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $spef
}
