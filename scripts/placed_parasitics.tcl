# ===========================================================================
# placed_parasitics.tcl : estimated wire parasitics of a placed level
# ===========================================================================

# The libraries come first, because they set the units in which the layer
# resistance and capacitance are given.
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)

source $::env(FLAT_LAYER_RC)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
