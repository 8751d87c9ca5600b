# ===========================================================================
# pre_place.tcl : repair settings and held registers before placement
# ===========================================================================

# The price of speed against area for the repairs of placement and later
# stages comes from the tool settings of the flow, and is kept in the design.
if {[info exists ::env(LAYOUT_OPT_CONFIG)] && $::env(LAYOUT_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(LAYOUT_OPT_CONFIG)
}

source $::env(FLOW_DIR)/scripts/port_registers.tcl
