# ===========================================================================
# keepouts.tcl : free sites near hold-critical inputs
# ===========================================================================

# Partial blockages: the placer fills each area to the density given at
# most, so that sites stay free for the hold buffers of the clock tree
# stage and of the later ECO, next to the macro inputs and the level's
# input pins.

source $::env(FLOW_DIR)/scripts/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc keepout {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
}

set level $::env(LAYOUT_LEVEL)


# -------------------------------------------------------------------------
# Lane: pin side of each macro, rows beside it, west and south centre edges
# -------------------------------------------------------------------------
if {$level eq "lane"} {
  set halo $::env(MACRO_ROWS_HALO_X)
  set gap [expr {$outline_macro_pitch - $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]

    # Pin side: room for pin access and the hold buffers of the inputs
    if {[$inst getOrient] eq "MY"} {
      keepout [expr {$x1 + $halo}] $y0 [expr {$x0 + $gap}] $y1 60
    } else {
      keepout [expr {$x1 - $gap}] $y0 [expr {$x0 - $halo}] $y1 60
    }

    # Rows beside the macro carry the bank buses across it on M2 and M4,
    # so logic is kept sparse there.
    keepout [expr {$x0 - $halo}] 0 [expr {$x1 + $halo}] [expr {$y0 - $halo}] 50
  }
  set centre [expr {$outline_lane_width / 2}]
  keepout 0 0 4.32 $outline_lane_height 50
  keepout [expr {$centre - 50}] 0 [expr {$centre + 50}] 3.24 50
}

# -------------------------------------------------------------------------
# Sequencer: west edge (ops) and north centre (summaries)
# -------------------------------------------------------------------------
if {$level eq "sequencer"} {
  set centre [expr {$outline_sequencer_width / 2}]
  keepout 0 0 3.24 $outline_sequencer_height 50
  keepout [expr {$centre - 35}] [expr {$outline_sequencer_height - 2.16}] \
    [expr {$centre + 35}] $outline_sequencer_height 50
}

# -------------------------------------------------------------------------
# Top: channels at the partitions' command pins
# -------------------------------------------------------------------------
if {$level eq "top"} {
  set centre [expr {$outline_die_width / 2}]
  foreach {name place} $outline_partitions {
    if {$name eq "u_seq"} {
      continue
    }
    lassign $place x y orient
    if {$orient eq "MX"} {
      set edge [expr {$y + $outline_lane_height}]
      keepout [expr {$centre - 35}] $edge [expr {$centre + 35}] [expr {$edge + $outline_channel}] 50
    } else {
      keepout [expr {$centre - 35}] [expr {$y - $outline_channel}] [expr {$centre + 35}] $y 50
    }
  }
}
