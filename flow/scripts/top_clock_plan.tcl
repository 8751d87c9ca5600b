# ===========================================================================
# top_clock_plan.tcl : latency asked for each interface group
# ===========================================================================

source $::env(FLOW_DIR)/scripts/top_hold_classes.tcl

# Each flop of a group with a setting is given that latency against the
# rest of the tree (ps at the slow corner), which the tree builder builds as
# skew and then removes. The interface groups and the reasons for their
# settings are in the clocking section of the floorplan document.
set plan {west TOP_CLOCK_SKEW_WEST east TOP_CLOCK_SKEW_EAST}

set counts {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set group [interface_group [get_full_name $pin]]
  if {[dict exists $plan $group] && [info exists ::env([dict get $plan $group])]
      && $::env([dict get $plan $group]) ne ""} {
    set_clock_latency $::env([dict get $plan $group]) $pin
    dict incr counts $group
  }
}
dict for {group count} $counts {
  utl::info FLW 946 "$group: $count flops asked for $::env([dict get $plan $group]) ps of latency"
}
