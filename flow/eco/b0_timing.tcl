# ===========================================================================
# b0_timing.tcl : A0 parasitics under the B0 constraints
# ===========================================================================

# scan_en is left free, as in the A0 repairs, so that the shift paths into
# SI are timed and repaired for hold along with the functional ones.
#
# The parasitics are read both before and after the constraints. Read only
# after them, the lane's A0 setup came out at +1.0 ps instead of +1.6 ps,
# and the ECO changed other cells than in the runs on record.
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
