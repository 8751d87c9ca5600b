# ===========================================================================
# report_timing.tcl : slack, worst paths and area of a saved stage
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out
set summary [open $out/${stage}_summary.txt w]

# Setup at the slow corner, hold at both
puts $summary "stage        $stage"
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "hold_tns_ps  [sta::format_time [sta::total_negative_slack_cmd min] 1]"

# Area and utilization
source $::env(FLOW_DIR)/scripts/area_figures.tcl
foreach figure [area_figures] {
  puts $summary [format "%-12s %s" {*}$figure]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $out/${stage}_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/${stage}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt

# Congestion of a trial global route; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $out/${stage}_congestion.rpt
