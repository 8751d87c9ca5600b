# ===========================================================================
# picture.tcl : small layout picture of a saved stage
# ===========================================================================

set stage $::env(LAYOUT_STAGE)
set out $::env(BUILD)/$::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $out/$stage.def

# About 480 pixels across the die, small enough to commit
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
# A routed database is drawn without its wires, which would hide the rest
set options {}
if {$stage eq "final"} {
  foreach kind {Signal Clock Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image -resolution [expr {$width / 480.0}] {*}$options $out/$stage.png
