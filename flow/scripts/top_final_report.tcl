# ===========================================================================
# top_final_report.tcl : partition latencies on the extracted wires
# ===========================================================================

source $::env(FLOW_DIR)/scripts/cts_figures.tcl
source $::env(FLOW_DIR)/scripts/top_clock_figures.tcl

set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out
write_figures $out/6_final_top.txt [partition_clock_figures {slow fast}]
