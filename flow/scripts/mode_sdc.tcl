# ===========================================================================
# mode_sdc.tcl : one mode's constraints of a routed level, written whole
# ===========================================================================

# The level's constraints are read in the mode that LAYOUT_MODE names, over
# the routed database and its extracted wires with the clock tree built, so
# that the port budgets are resolved against this layout's clock arrival.
# The timer then writes them out as plain constraints: the hand-off's
# constraints of that mode, which read no script of the project.

set mode $::env(LAYOUT_MODE)
set out $::env(HANDOFF_SDC)
file mkdir [file dirname $out]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out.part
file rename -force $out.part $out
puts "constraints of mode $mode written to $out"
