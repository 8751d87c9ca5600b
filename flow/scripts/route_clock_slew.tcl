# ===========================================================================
# route_clock_slew.tcl : routed clock nets past the slew limit
# ===========================================================================

# The tree's check of clock slew (cts_clock_slew.tcl) reads placement
# estimates, which ran 12 to 23 ps under the routed wires on the lane's
# trunk nets: a level-2 buffer read 45 ps at the tree and 68 ps routed,
# against the clock limit of 60 ps. On the extracted wires, a clock net
# whose loads read over 57 ps has its driver sized up to the largest buffer
# of the tree. Only a driver that is the largest already gets repeaters of
# its cell, one for the far loads on each side of it, halfway to their
# centre, since a repeater adds a stage of latency on its branch (two on the
# lane's west half moved the lane's registers 18 ps after the top's mean).
# A net driven by a clock gate takes repeaters of the largest buffer.
# The changed cells are placed with every other cell locked, their nets
# routed again, and the check repeated; the routed repair then runs again.
set clock_slew_limit 57.0
set clock_largest BUFx24_ASAP7_75t_L
set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
set clock_changes 0
set clock_route_args {-verbose 1}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set clock_route_args $::env(DETAILED_ROUTE_ARGS)
}

for {set clock_round 0} {$clock_round < 3} {incr clock_round} {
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
    if {$driver ne "" && [llength $far] > 0} {
      lappend clock_plans [list $net $driver $far]
    }
  }
  utl::info FLW 956 "routed clock nets with loads over $clock_slew_limit ps, round $clock_round: [llength $clock_plans]"
  if {[llength $clock_plans] == 0} {
    break
  }

  set clock_start [dict create]
  foreach inst [$clock_block getInsts] {
    dict set clock_start [$inst getName] [$inst getPlacementStatus]
  }
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental

  set clock_changed {}
  foreach plan $clock_plans {
    lassign $plan net driver far
    set name [$net getName]
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell ne $clock_largest && [string match BUF* $cell]} {
      replace_cell [$inst getName] $clock_largest
      utl::info FLW 957 "$name: driver [$inst getName] sized from $cell to $clock_largest for [llength $far] loads"
      lappend clock_changed $inst
      dict unset clock_start [$inst getName]
      continue
    }
    # A clock gate's net takes a repeater of the largest buffer
    if {![string match BUF* $cell]} {
      set cell $clock_largest
    }
    lassign [$inst getLocation] driver_x driver_y
    set sides [dict create]
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $iterm
    }
    dict for {side iterms} $sides {
      set x 0.0
      set y 0.0
      set pins {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set x [expr {($x / [llength $iterms] + $driver_x) / 2.0 / $clock_dbu}]
      set y [expr {($y / [llength $iterms] + $driver_y) / 2.0 / $clock_dbu}]
      set repeater [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name ${name}_${side}_repeater \
        -net_name ${name}_${side}_repeater -location [list $x $y]]
      utl::info FLW 957 "$name: repeater $cell at [format {%.1f %.1f} $x $y] for [llength $iterms] loads $side of the driver"
      lappend clock_changed [sta::sta_to_db_inst $repeater]
    }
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

  # The nets of each changed cell, found from the cell, since the tool
  # numbers the names that it is given
  set clock_nets [dict create]
  foreach inst $clock_changed {
    foreach iterm [$inst getITerms] {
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
  detailed_route {*}$clock_route_args -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt
  incr clock_changes [llength $clock_changed]
}
