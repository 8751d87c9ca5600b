# ===========================================================================
# scan_stitch.tcl : scan chains by location after first placement
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Chains of this level and their clocks
# ---------------------------------------------------------------------------

# SCAN_CHAINS names the port bits of each clock's chains, as clock:first-last.
# SCAN_SYNC_FIRST matches the first stages of synchronizers, which must not
# end a chain.
set chain_ports {}
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group ":-"] clock first last
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $bit
  }
  dict set chain_ports $clock $bits
}
set sync_first $::env(SCAN_SYNC_FIRST)

proc clock_source {net} {
  # Follows a clock net back through buffers, inverters and clock gates
  # to the port that drives it.
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    incr seen
  }
  return ""
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $clock]} {
    utl::error FLW 911 "scan flop [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Order: strips by x, each run out along its lower half and back along its
# upper half, so that a chain starts and ends near the scan pins
# ---------------------------------------------------------------------------

proc pin_xy {name} {
  # Pins are placed after stitching; until then a scan pin stands for the
  # middle of the south edge, where the pin plan puts it.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    set die [$block getDieArea]
    return [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu)}]]
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc serpentine {members pin_x outward} {
  # Columns 2 um wide, y alternating from column to column.
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set distance [expr {abs($x - $pin_x)}]
    set column [expr {int($distance / 2.0)}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {!$outward} {
    set keyed [lreverse $keyed]
  }
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 2]
  }
  return $order
}

set stitched 0
dict for {clock members} $flops {
  set bits [dict get $chain_ports $clock]
  set count [llength $bits]
  set members [lsort -real -index 1 $members]
  set total [llength $members]

  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set begin [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $members $begin $end]

    set ys {}
    foreach member $strip {
      lappend ys [lindex $member 2]
    }
    set ys [lsort -real $ys]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set lower {}
    set upper {}
    foreach member $strip {
      if {[lindex $member 2] < $median} {
        lappend lower $member
      } else {
        lappend upper $member
      }
    }
    set x_pin [lindex [pin_xy "scan_in\[$bit\]"] 0]
    set order [concat [serpentine $lower $x_pin 1] [serpentine $upper $x_pin 0]]

    # The last flop drives the scan output, which is also timed in the
    # functional mode, so the flop of the strip nearest that pin ends the
    # chain; the long wire then falls on a scan input. A synchronizer's
    # first stage never ends a chain.
    lassign [pin_xy "scan_out\[$bit\]"] x_out y_out
    set best -1
    set best_distance 1e9
    foreach member $strip {
      lassign $member inst x y
      set index [lsearch -exact $order $inst]
      if {[string match $sync_first [$inst getName]]} {
        continue
      }
      set distance [expr {abs($x - $x_out) + abs($y - $y_out)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 912 "chain $bit holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $best $best] [list [lindex $order $best]]]

    # Scan input port to the first flop, each flop's QN to the next, the
    # last flop to the scan output port in place of its tie cell.
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set iterms [$old getITerms]
      if {[llength $iterms] == 1} {
        set tie [[lindex $iterms 0] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    incr stitched [llength $order]
    utl::info FLW 913 "chain $bit ($clock): [llength $order] flops"
  }
}
utl::info FLW 914 "scan stitch: $stitched flops on [llength $::env(SCAN_CHAINS)] clock groups"
