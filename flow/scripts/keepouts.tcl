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
# Lane: between the macros of each bank pair, west and south centre edges
# -------------------------------------------------------------------------
if {$level eq "lane"} {
  set halo $::env(MACRO_ROWS_HALO_X)
  set facing_east {}
  set facing_west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$inst getOrient] eq "MY"} {
      lappend facing_east $edges
    } else {
      lappend facing_west $edges
    }
  }
  foreach west [lsort -real -index 0 $facing_east] east [lsort -real -index 0 $facing_west] {
    lassign $west - west_x1 y0 y1
    lassign $east east_x0
    keepout [expr {$west_x1 + $halo}] $y0 [expr {$east_x0 - $halo}] $y1 60
  }
  set centre [expr {$outline_lane_width / 2}]
  keepout 0 0 4.32 $outline_lane_height 50
  keepout [expr {$centre - 30}] 0 [expr {$centre + 30}] 3.24 50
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
