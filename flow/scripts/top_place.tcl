# ===========================================================================
# top_place.tcl : top registers fixed by their pins
# ===========================================================================

# Run before the first global placement, so that scan stitching and both
# placements see these registers where they stay.

source $::env(FLOW_DIR)/scripts/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop {pattern} {
  # The one instance whose name matches the expression
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_point {inst_name pin} {
  # Centre of a partition pin, in um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_fixed {inst x y} {
  # Fixes the instance on the free site nearest to x, y (um). Two sites stay
  # free on each side, so that a later resize does not overlap a neighbour.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set reach [expr {round(30 * $dbu)}]

  set obstacles {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $x_dbu - $reach || [$box xMin] > $x_dbu + $reach ||
        [$box yMax] < $y_dbu - $reach || [$box yMin] > $y_dbu + $reach} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y + $height / 2 - $y_dbu) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set margin [expr {2 * $site}]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set start [expr {$row_x + round(double($x_dbu - $width / 2 - $row_x) / $site) * $site}]
    for {set step 0} {$step * $site < $reach} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate - $margin < $row_x || $candidate + $width + $margin > $row_end} {
          continue
        }
        set cost [expr {abs($candidate + $width / 2 - $x_dbu) + abs($row_y + $height / 2 - $y_dbu)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        set free 1
        foreach box $obstacles {
          lassign $box x0 y0 x1 y1
          if {$candidate - $margin < $x1 && $candidate + $width + $margin > $x0 &&
              $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $candidate $row_y [$row getOrient]]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no free site within 30 um of $x $y for [$inst getName]"
  }
  lassign $best place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  utl::info FLW 953 [format "%s fixed at %.3f %.3f" [$inst getName] \
    [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
}

proc place_with_inverter {inst x y} {
  # Fixes a register, and beside it the one inverter that its QN drives
  place_fixed $inst $x $y
  set inverters {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [regexp {^INV} [[$load getMaster] getName]]} {
      lappend inverters $load
    }
  }
  if {[llength $inverters] == 1} {
    place_fixed [lindex $inverters 0] [expr {$x + 2}] $y
  }
}

proc cone_members {flops} {
  # The registers and the logic that drives their inputs, back to other
  # registers, ports, partitions and fixed cells
  set members $flops
  set seen {}
  foreach inst $flops {
    dict set seen $inst 1
  }
  set queue $flops
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[dict exists $seen $cell] || [$master isBlock] || [$cell isFixed] ||
          [$master isSequential] || [regexp {^(SDF|ICG|TIE)} [$master getName]]} {
        continue
      }
      dict set seen $cell 1
      lappend members $cell
      lappend queue $cell
    }
  }
  return $members
}

lassign $outline_middle_row middle_y middle_height
lassign [dict get $outline_partitions u_seq] sequencer_x
lassign [dict get $outline_partitions u_lane0] lane0_x lane0_y
lassign [dict get $outline_partitions u_lane1] lane1_x lane1_y
set middle [expr {$middle_y + $middle_height / 2}]
set north_channel [expr {$middle_y + $middle_height + $outline_channel / 2}]
set south_channel [expr {$middle_y - $outline_channel / 2}]
set north_margin [expr {($lane0_y + $outline_lane_height + $outline_die_height) / 2}]
set centre_x [expr {$outline_die_width / 2}]
set row_height 0.270

# -------------------------------------------------------------------------
# Core reset synchronizer and the west port registers
# -------------------------------------------------------------------------

# The synchronized reset cuts op_ready at the west pin within the 446 ps
# that its output delay leaves, and reaches the distribution registers in
# a cycle, so both stages stand together 40 um west of the sequencer. The
# pin reset has a whole period to reach them, and the pin placer puts rst_n
# at the west end of its span. The valid registers of the op and load
# ports take their pins with 340 and 425 ps gone and the top's reset from
# the centre line; beside the synchronizer both fit.
set sync_x [expr {$sequencer_x - 40}]
place_fixed [flop {^u_reset\.u_sync\.first_stage}] $sync_x $middle
place_fixed [flop {^u_reset\.u_sync\.second_stage}] [expr {$sync_x + 2}] $middle
place_fixed [flop {^u_west\.ready_register}] [expr {$sync_x + 1}] [expr {$middle + 2 * $row_height}]
foreach register [list {^u_west\.seq_op_valid} {^u_west\.seq_ld_valid} {^u_west\.lane_ld_valid\\?\[0} \
    {^u_west\.lane_ld_valid\\?\[1} {^u_west\.lane_ld_valid\\?\[2} {^u_west\.lane_ld_valid\\?\[3}] {
  place_fixed [flop $register] [expr {$sync_x - 4}] $middle
}

# -------------------------------------------------------------------------
# Store credit registers
# -------------------------------------------------------------------------

# They take st_credit from the east pin and op_ready from the west, and
# feed the sequencer's credit pin, beside which both budgets are met.
lassign [pin_point u_seq st_credit] credit_x credit_y
place_fixed [flop {^u_east\.seq_st_credit}] [expr {$credit_x + 2}] $credit_y
place_fixed [flop {^u_east\.credit_open}] [expr {$credit_x + 2}] [expr {$credit_y + 2 * $row_height}]

# -------------------------------------------------------------------------
# Register port reset synchronizer
# -------------------------------------------------------------------------

# In the north margin on the centre line, within the span of the register
# port's pins; the pin placer puts reg_rst_n above it.
place_fixed [flop {^u_reg_front\.u_reset_sync\.first_stage}] $centre_x $north_margin
place_fixed [flop {^u_reg_front\.u_reset_sync\.second_stage}] [expr {$centre_x + 2}] $north_margin

# -------------------------------------------------------------------------
# Reset distribution registers
# -------------------------------------------------------------------------

# Each partition's register stands in the channel on its side of the
# middle row, at the x of its reset pin, among the top's other registers.
# The wires to lanes 0 and 3 cross one lane on M7 and are held from
# buffering until global routing, like every wire on a partition pin.
foreach {name place} $outline_partitions {
  lassign $place x y orient
  lassign [pin_point $name rst_n] pin_x pin_y
  if {$name eq "u_seq"} {
    set register [flop {^u_reset\.seq_rst_n}]
  } else {
    set register [flop "^u_reset\\.lane_rst_n\\\\?\\\[[string index $name end]"]
  }
  place_with_inverter $register $pin_x [expr {$y > $middle_y ? $north_channel : $south_channel}]
}

# The top's own register resets units at both die edges and east of the
# sequencer, so it stands on the centre line north of the middle row. Its
# output inverter drives the whole reset tree; placed freely it went to the
# register block, and the branch to the west edge started there.
place_with_inverter [flop {^u_reset\.top_rst_n}] $centre_x $north_channel

# -------------------------------------------------------------------------
# Reduction sum into lane 0
# -------------------------------------------------------------------------

# The scan flop has only QN, so each sum bit reaches lane 0 through an
# inverter. Placed freely, the inverter went to the pin and repair buffered
# the wire before it round lane 1 (up to 400 um for 90). Each inverter is
# fixed under lane 1, straight below its pin, so the wire that crosses the
# lane is the held one and runs on M7.
foreach iterm [[$block findInst u_lane0] getITerms] {
  if {![string match red_sum* [[$iterm getMTerm] getName]]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 955 "nothing drives u_lane0/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  place_fixed [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {$lane1_y - $outline_channel / 2}]
}

# -------------------------------------------------------------------------
# Register block and reduction east of the sequencer
# -------------------------------------------------------------------------

# The counters take their events from the sequencer's east edge, and the
# reduction adds partial sums from pins north and south of the sequencer,
# so both stand in the middle row east of it, with the logic between their
# registers. The read data register is left out: it is loaded a cycle
# later on the front end's side of the crossing. The region is sized for
# its cells to fill 12% of it. Over the whole row the counters stood up to
# 100 um from their events, 70 ps slower.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(csr|reduce)\.} $name] && ![regexp {^u_csr\.port_rdata} $name] && ![$inst isFixed]} {
    lappend registers $inst
  }
}
set members [cone_members $registers]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set east_x0 [expr {$sequencer_x + $outline_sequencer_width + $outline_macro_halo}]
set east_x1 [expr {min($east_x0 + $area / (0.12 * $middle_height), $outline_die_width - $outline_strip)}]
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($east_x0 * $dbu)}] [expr {round($middle_y * $dbu)}] \
  [expr {round($east_x1 * $dbu)}] [expr {round(($middle_y + $middle_height) * $dbu)}]
set group [odb::dbGroup_create $region register_block]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 954 [format "%d registers and %d cells of their logic (%.0f um2) held at x %.1f to %.1f" \
  [llength $registers] [expr {[llength $members] - [llength $registers]}] $area $east_x0 $east_x1]
