# ===========================================================================
# pins.tcl : pin sides by interface
# ===========================================================================

source $::env(FLOW_DIR)/scripts/outline.tcl

proc ports {args} {
  # Port names of this level that match any of the patterns
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 931 "no port matches $args"
  }
  return $names
}

proc bus_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

set level $::env(LAYOUT_LEVEL)

# The sequencer's pins reach 0.4 um into it. Its own wire then joins a pin
# away from the edge, and the top's router finds room for a via on the
# pin's outer end; with short pins its wiring under them shut the top out
# of up to 78 of them. The lane's pins stay short: the top reached every
# one, and any change of the lane's inputs redraws its placement.
if {$level eq "sequencer"} {
  set_pin_length -hor_length 0.4 -ver_length 0.4
}

# -------------------------------------------------------------------------
# Lane: load west, store east, commands and partial results south centre
# -------------------------------------------------------------------------
if {$level eq "lane"} {
  set centre [expr {$outline_lane_width / 2}]
  set_io_pin_constraint -pin_names [ports ld_valid ld_data*] -region left:*
  set_io_pin_constraint -pin_names [ports st_valid st_data*] -region right:*
  set_io_pin_constraint -pin_names [ports cmd_* msum_* red_* lane_id*] \
    -region bottom:[span [expr {$centre - 50}] [expr {$centre + 50}]]
  set_io_pin_constraint -pin_names [ports clk rst_n scan_*] \
    -region bottom:[span [expr {$centre + 50}] [expr {$centre + 56}]]

  # Every pin stays where run L30 put it. When the lane gained cmd_ld_slot,
  # the IO placer crowded the command pins into the last 25 um of their span
  # and the router did not converge around them.
  source $::env(FLOW_DIR)/vlane/pin_map.tcl
}

# -------------------------------------------------------------------------
# Sequencer: ops west, events east, commands and lanes 0 and 1 north
# -------------------------------------------------------------------------
if {$level eq "sequencer"} {
  set centre [expr {$outline_sequencer_width / 2}]
  set_io_pin_constraint -pin_names [ports op_* ld_valid] -region left:*
  set_io_pin_constraint -pin_names [ports st_credit stat_* evt_*] -region right:*
  set north [concat [ports cmd_* msum_valid* msum_group*] \
    [bus_bits msum_any16 0 7] [bus_bits msum_any32 0 7]]
  set_io_pin_constraint -pin_names $north \
    -region top:[span [expr {$centre - 35}] [expr {$centre + 35}]]
  set south [concat [bus_bits msum_any16 8 15] [bus_bits msum_any32 8 15] [ports clk rst_n scan_*]]
  set_io_pin_constraint -pin_names $south \
    -region bottom:[span [expr {$centre - 15}] [expr {$centre + 15}]]
}

# -------------------------------------------------------------------------
# Top: each lane's load and store slices beside that lane
# -------------------------------------------------------------------------
if {$level eq "top"} {
  lassign $outline_middle_row middle_y middle_height
  set middle [span $middle_y [expr {$middle_y + $middle_height}]]
  set_io_pin_constraint -pin_names [ports op_* ld_valid] -region left:$middle
  set_io_pin_constraint -pin_names [ports st_credit st_valid] -region right:$middle
  foreach lane {0 1 2 3} {
    lassign [dict get $outline_partitions u_lane$lane] x y orient
    set rows [span $y [expr {$y + $outline_lane_height}]]
    set first [expr {128 * $lane}]
    set last [expr {$first + 127}]
    set_io_pin_constraint -pin_names [bus_bits ld_data $first $last] -region left:$rows
    set_io_pin_constraint -pin_names [bus_bits st_data $first $last] -region right:$rows
  }
  set centre [expr {$outline_die_width / 2}]
  set_io_pin_constraint -pin_names [ports reg_*] \
    -region top:[span [expr {$centre - 40}] [expr {$centre + 40}]]
  set_io_pin_constraint -pin_names [ports clk rst_n scan_*] \
    -region bottom:[span [expr {$centre - 50}] [expr {$centre + 50}]]
}
