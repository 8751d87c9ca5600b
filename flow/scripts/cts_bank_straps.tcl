# ===========================================================================
# cts_bank_straps.tcl : extra M5 supply straps in the bank columns
# ===========================================================================

# The partition grid puts an M5 strap pair every 5.4 um. In the lane's bank
# columns, the 6.75 um rows between two register file macros and the macros
# themselves then get one strap of a net where the pitch falls badly: the
# sign-off drop of the first routed lane was worst at clock buffers on the far
# side of such a pin gap (VSS, 1.24%) and at a macro with one VDD strap
# (1.005%). Here each such gap and macro gets one more strap of that net: a
# copy of its one strap, with all of that strap's vias, moved along the M5
# tracks to where it halves the longest distance that a rail or a macro
# supply bar runs to a strap.
#
# This runs after placement, which does not read the M5 grid, so the placed
# database stays as it was; global and detailed routing see the new straps.

namespace eval bank_straps {
  # Longest distance that a rail end or a macro bar end may run to a strap
  variable reach 2.8
  # Room kept between a new strap and any other strap
  variable room 0.072

  # M5 supply shapes of a net: {strap box} for each strap, and all shapes
  proc straps {net} {
    set found {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        if {[$box getDY] > [$box getDX]} {
          lappend found $box
        }
      }
    }
    return $found
  }

  # Strap centres of a net that lie wholly within [x0, x1] and run across
  # [y0, y1]
  proc centres {boxes x0 x1 y0 y1} {
    set found {}
    foreach box $boxes {
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
      }
    }
    return [lsort -integer -index 0 $found]
  }

  # Position in [x0, x1] for a second strap beside the one at s, such that
  # the longest distance from any point of [x0, x1] to a strap is least
  proc second {s x0 x1} {
    if {$x1 - $s > $s - $x0} {
      return [expr {($s + 2 * $x1) / 3.0}]
    }
    return [expr {($s + 2 * $x0) / 3.0}]
  }

  proc longest {centres x0 x1} {
    set xs [lsort -integer $centres]
    set worst [expr {[lindex $xs 0] - $x0}]
    set worst [expr {max($worst, $x1 - [lindex $xs end])}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set worst [expr {max($worst, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2.0)}]
    }
    return $worst
  }

  # Copy a strap and every supply shape of its net within its width, moved
  # by dx, into the net's first special wire. Shapes within [y0, y1] only.
  proc copy {net strap dx y0 y1} {
    set target [lindex [$net getSWires] 0]
    set left [$strap xMin]
    set right [$strap xMax]
    set copies {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] < $left || [$box xMax] > $right} {
          continue
        }
        if {$box ne $strap && ([$box yMax] < $y0 || [$box yMin] > $y1)} {
          continue
        }
        lappend copies $box
      }
    }
    set made 0
    foreach box $copies {
      set kind [$box getWireShapeType]
      # The rails' own M1 to M2 vias stay where they are
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] in {M1 M2}} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        odb::dbSBox_create $target $via [expr {$x + $dx}] $y $kind
      } elseif {$box eq $strap} {
        odb::dbSBox_create $target [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {max([$box yMin], $y0)}] \
          [expr {[$box xMax] + $dx}] [expr {min([$box yMax], $y1)}] $kind
      } else {
        odb::dbSBox_create $target [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
          [expr {[$box xMax] + $dx}] [$box yMax] $kind
      }
      incr made
    }
    return $made
  }

  # Whether an M5 strap at [x0, x1] keeps its room from every other strap
  # that runs across [y0, y1]
  proc free {all x0 x1 y0 y1 room} {
    foreach box $all {
      if {[$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      if {$x0 < [$box xMax] + $room && $x1 > [$box xMin] - $room} {
        return 0
      }
    }
    return 1
  }

  proc run {} {
    variable reach
    variable room
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set track [expr {round(0.048 * $dbu)}]
    set reach_dbu [expr {round($reach * $dbu)}]
    set room_dbu [expr {round($room * $dbu)}]
    set die [$block getDieArea]

    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros $inst
      }
    }
    if {![llength $macros]} {
      return
    }

    # Regions: each macro's supply bars, and the rows of each pin gap
    set regions {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend regions [list "macro [$inst getName]" [expr {[$box xMin] + $track}] [expr {[$box xMax] - $track}] \
                         [$box yMin] [$box yMax]]
    }
    set macro_top 0
    set macro_bottom [$die yMax]
    foreach inst $macros {
      set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
    set middle [expr {($macro_top + $macro_bottom) / 2}]
    set gaps {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] > $middle || [$box yMax] < $middle} {
        continue
      }
      # A row segment with a macro on both sides is a pin gap
      set west 0
      set east 0
      foreach inst $macros {
        set m [$inst getBBox]
        if {[$m xMax] <= [$box xMin] && [$box xMin] - [$m xMax] < 2 * $track * 40} { set west 1 }
        if {[$m xMin] >= [$box xMax] && [$m xMin] - [$box xMax] < 2 * $track * 40} { set east 1 }
      }
      if {$west && $east} {
        lappend gaps [list [$box xMin] [$box xMax]]
      }
    }
    foreach gap [lsort -unique $gaps] {
      lassign $gap x0 x1
      lappend regions [list "gap [format %.3f [expr {$x0 / double($dbu)}]]" $x0 $x1 [$die yMin] [$die yMax]]
    }

    set all {}
    foreach name {VDD VSS} {
      lappend all {*}[straps [$block findNet $name]]
    }
    set added 0
    foreach region $regions {
      lassign $region label x0 x1 y0 y1
      foreach name {VDD VSS} {
        set net [$block findNet $name]
        # A strap that covers the region's whole height; for a gap, the
        # rows above and below the macros too
        # (a macro's bars lie 0.38 um and more inside its outline)
        set inset [expr {round(1.0 * $dbu)}]
        set span_y0 [expr {[string match gap* $label] ? $macro_bottom : $y0 + $inset}]
        set span_y1 [expr {[string match gap* $label] ? $macro_top : $y1 - $inset}]
        set found [centres [straps $net] $x0 $x1 $span_y0 $span_y1]
        if {[llength $found] != 1} {
          continue
        }
        lassign [lindex $found 0] centre strap
        if {[longest [list $centre] $x0 $x1] <= $reach_dbu} {
          continue
        }
        set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
        set want [second $centre [expr {$x0 + $half}] [expr {$x1 - $half}]]
        set dx [expr {round(($want - $centre) / double($track)) * $track}]
        set placed 0
        foreach step {0 1 -1 2 -2 3 -3} {
          set shift [expr {$dx + $step * $track}]
          set left [expr {[$strap xMin] + $shift}]
          set right [expr {[$strap xMax] + $shift}]
          if {$left < $x0 || $right > $x1} {
            continue
          }
          if {![free $all $left $right $y0 $y1 $room_dbu]} {
            continue
          }
          set made [copy $net $strap $shift $y0 $y1]
          set all {}
          foreach other {VDD VSS} {
            lappend all {*}[straps [$block findNet $other]]
          }
          utl::info FLW 990 [format "%s: %s strap copied from %.3f to %.3f um with %d shapes" $label $name \
            [expr {$centre / double($dbu)}] [expr {($centre + $shift) / double($dbu)}] $made]
          incr added
          set placed 1
          break
        }
        if {!$placed} {
          utl::warn FLW 991 "$label: no room for a second $name strap"
        }
      }
    }
    utl::info FLW 992 "bank columns: $added supply straps added"
  }
}

bank_straps::run
