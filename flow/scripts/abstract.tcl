# ===========================================================================
# abstract.tcl : block LEF and one corner's timing view
# ===========================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The constraints are read without their driving cells,
# which would otherwise be counted into every arc of the view.

set stage $::env(LAYOUT_STAGE)
set corner $::env(LAYOUT_CORNER)
set out $::env(BUILD)/$::env(DESIGN_NAME)/views
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set plain [open $::env(OBJECTS_DIR)/${stage}_views.sdc w]
while {[gets $sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $plain $line
  }
}
close $sdc
close $plain
read_sdc $::env(OBJECTS_DIR)/${stage}_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view starts at the clock pin: the top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
