# ===========================================================================
# top_final_report.tcl : clock figures and hold cells when routed
# ===========================================================================

source $::env(FLOW_DIR)/scripts/cts_figures.tcl
source $::env(FLOW_DIR)/scripts/top_clock_figures.tcl
source $::env(FLOW_DIR)/scripts/top_hold_classes.tcl

set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out
write_figures $out/6_final_top.txt [concat [partition_clock_figures {slow fast}] [group_offset_figures {slow fast}]]

set stream [open $out/6_final_hold_cells.txt w]
puts $stream [join [hold_cell_classes] \n]
close $stream
