# ===========================================================================
# final_report.tcl : routed timing by mode and corner, clocks, DRC
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/cts_figures.tcl

# The database is read without the flow's constraints, which leave scan_en
# free, and timed with the project's own in each mode.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out
set spef $::env(RESULTS_DIR)/6_final.spef
set corners $::env(CORNERS)
set lines [list [list stage 6_final]]

proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ---------------------------------------------------------------------------
# Router's rule check, antennas and routed nets of the final database
# ---------------------------------------------------------------------------

drt::check_drc -output_file $out/6_final_drc.rpt
set drc 0
set report [open $out/6_final_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr drc
  }
}
close $report
lappend lines [list drc_violations $drc]
lappend lines [list antenna_violations [check_antennas -report_file $out/6_final_antennas.rpt]]
lappend lines [list routed [design_is_routed]]

# ---------------------------------------------------------------------------
# Timing of each mode at each corner, on the extracted wires
# ---------------------------------------------------------------------------

# The constraints are sourced between two reads of the parasitics. Their
# port budgets need arrivals, and loads set after a read are timed wrongly
# until the next one.
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_parasitics $spef $corners
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef $corners

  foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    lappend lines [list setup_${mode}_${corner}_ps [format %.1f $setup]]
    lappend lines [list setup_tns_${mode}_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]]
    lappend lines [list hold_${mode}_${corner}_ps [format %.1f $hold]]
    lappend lines [list hold_tns_${mode}_${corner}_ps [format %.1f [total_negative_slack -min -scene $corner]]]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -format full_clock > $out/6_final_setup_${mode}_${corner}.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -format full_clock > $out/6_final_hold_${mode}_${corner}.rpt
  }

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_electrical_${mode}.rpt
  lappend lines [list slew_violations_$mode [sta::max_slew_violation_count]]
  lappend lines [list capacitance_violations_$mode [sta::max_capacitance_violation_count]]
  lappend lines [list fanout_violations_$mode [sta::max_fanout_violation_count]]

  if {$mode eq "func"} {
    lappend lines {*}[clock_figures $corners]
    foreach corner $corners {
      report_clock_skew -scenes $corner > $out/6_final_clock_skew_$corner.rpt
      report_clock_latency -scenes $corner > $out/6_final_clock_latency_$corner.rpt
    }
  }
}

# ---------------------------------------------------------------------------
# Area and utilization
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/area_figures.tcl
lappend lines {*}[area_figures]

write_figures $out/6_final_summary.txt $lines
