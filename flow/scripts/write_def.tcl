# ===========================================================================
# write_def.tcl : DEF and netlist of a saved stage
# ===========================================================================

set stage $::env(LAYOUT_STAGE)
set out $::env(BUILD)/$::env(DESIGN_NAME)
file mkdir $out

read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
file copy -force $::env(RESULTS_DIR)/$stage.def $out/$stage.def
write_verilog $out/$stage.v
