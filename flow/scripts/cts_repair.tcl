# ===========================================================================
# cts_repair.tcl : target latency, constraints and repair after the tree
# ===========================================================================

source $::env(FLOW_DIR)/scripts/cts_figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints after the tree, with port budgets at the mean clock arrival
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/cts_clock_slew.tcl

# ---------------------------------------------------------------------------
# Insertion delay padded up to the partitions' common target
# ---------------------------------------------------------------------------

# Buffers of the tree's own root cell are put in front of the tree, one at a
# time, until the mean latency at the slow corner is within half a buffer of
# the target. The top balances its tree against the partitions' views
# instead, and is not padded.
set target $::env(CTS_TARGET_LATENCY)
if {$target ne "" && $::env(LAYOUT_LEVEL) ne "top"} {
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    if {$port eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    set root_net [$port getNet]
    set root_cell [[[lindex [$root_net getITerms] 0] getInst] getMaster]
    set box [$port getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set before [mean_clock_arrival $name slow]
    set latency $before
    set step 0.0
    set added 0
    while {$added < 16 && $latency + $step / 2 < $target} {
      insert_buffer -net [$root_net getName] -buffer_cell [$root_cell getName] \
        -buffer_name ${name}_pad -net_name ${name}_pad -location $place
      estimate_parasitics -placement
      set now [mean_clock_arrival $name slow]
      set step [expr {$now - $latency}]
      set latency $now
      incr added
    }
    utl::info FLW 984 "$name: mean latency at slow [format %.1f $before] ps, $added pad buffers, now [format %.1f $latency] ps against $target"
    if {$before > $target} {
      utl::warn FLW 985 "$name: the tree alone is [format %.1f [expr {$before - $target}]] ps later than the common target"
    }
  }
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Scan enable left free in the flow
# ---------------------------------------------------------------------------

# The constraints hold scan_en by case analysis in each mode. Here it is left
# free, so that the shift paths from QN to SI get hold repair along with the
# functional ones, and its own paths are false because it is static in both
# modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Limits, then setup and hold at both corners
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out
set lines [list [list stage 4_cts]]
foreach scene {slow fast} {
  lappend lines [list setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]]
  lappend lines [list hold_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]]
}
lappend lines {*}[clock_figures {slow fast}]
lappend lines [list slew_violations [sta::max_slew_violation_count]]
write_figures $out/4_cts_summary.txt $lines
report_cts -out_file $out/4_cts_tree.rpt
