# ===========================================================================
# route_clock_slew.tcl : repeaters on routed clock nets past the limit
# ===========================================================================

# The tree's check of clock slew (cts_clock_slew.tcl) reads placement
# estimates, which ran 12 to 23 ps under the routed wires on the lane's
# trunk nets: a level-2 buffer read 45 ps at the tree and 68 ps routed,
# against the clock limit of 60 ps. On the extracted wires, the loads of a
# clock net that read over 57 ps get a repeater of the driver's cell, one
# for the loads on each side of the driver, halfway to their centre. The
# repeaters are placed with every other cell locked and the two nets of
# each routed again; the routed repair then runs again.
set clock_slew_limit 57.0
set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set clock_plans {}
foreach net [$clock_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] \
                > $clock_slew_limit} {
      lappend far $iterm
    }
  }
  if {$driver eq "" || [llength $far] == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sides [dict create]
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $iterm
  }
  dict for {side iterms} $sides {
    lappend clock_plans [list $net $driver $side $iterms]
  }
}
utl::info FLW 956 "routed clock nets with loads over $clock_slew_limit ps: [llength $clock_plans] groups"
set clock_repeaters [llength $clock_plans]

if {[llength $clock_plans] > 0} {
  set clock_start [dict create]
  foreach inst [$clock_block getInsts] {
    dict set clock_start [$inst getName] [$inst getPlacementStatus]
  }
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental

  set clock_touched {}
  foreach plan $clock_plans {
    lassign $plan net driver side iterms
    set name [$net getName]
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x [expr {($x / [llength $iterms] + $dx) / 2.0 / $clock_dbu}]
    set y [expr {($y / [llength $iterms] + $dy) / 2.0 / $clock_dbu}]
    set cell [[[$driver getInst] getMaster] getName]
    set repeater [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name ${name}_${side}_repeater \
      -net_name ${name}_${side}_repeater -location [list $x $y]]
    utl::info FLW 957 "$name: repeater $cell at [format {%.1f %.1f} $x $y] for [llength $iterms] loads $side of the driver"
    lappend clock_touched [sta::sta_to_db_inst $repeater]
  }

  foreach inst [$clock_block getInsts] {
    if {[dict exists $clock_start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$clock_block getInsts] {
    if {[dict exists $clock_start [$inst getName]]} {
      $inst setPlacementStatus [dict get $clock_start [$inst getName]]
    }
  }
  check_placement -verbose
  global_route -end_incremental

  # The nets of each repeater's pins, found from the repeater, since the
  # tool numbers the names that it is given
  set clock_nets [dict create]
  foreach repeater $clock_touched {
    foreach iterm [$repeater getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set clock_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $clock_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set clock_route_args {-verbose 1}
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set clock_route_args $::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route {*}$clock_route_args -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt
}
