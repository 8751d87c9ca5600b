# ===========================================================================
# abstract.tcl : block LEF and one corner's timing view
# ===========================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The constraints are read without their driving cells,
# which would otherwise be counted into every arc of the view.

set stage $::env(LAYOUT_STAGE)
set corner $::env(LAYOUT_CORNER)
# Views of the routed partition feed the top; those of a placed one go to a
# folder of their own.
set out $::env(BUILD)/$::env(DESIGN_NAME)/views
if {$stage ne "6_final"} {
  set out $out/placed
}
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage is timed on its extracted wires and its built tree, a
# placed one on estimates with ideal clocks.
set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set sdc [open $::env(LAYOUT_SDC)]
set plain [open $::env(OBJECTS_DIR)/${stage}_views.sdc w]
while {[gets $sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $plain $line
  }
}
close $sdc
close $plain
source $::env(OBJECTS_DIR)/${stage}_views.sdc

# scan_en is left free, so that the view carries the shift arcs as well as
# the functional ones. The top holds it by case analysis in each mode.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

# The view starts at the clock pin: the top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
# Layers are closed but for 2 um along the edge, where the top's router
# must reach the pins from outside, and the shapes there are kept as drawn.
# A block closed on every layer in use covers its own edge pins, and shapes
# grown to merge shut the top out of 18 to 78 of them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $out/$::env(DESIGN_NAME).lef
}
