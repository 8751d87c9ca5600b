# ===========================================================================
# b0_views.tcl : routed A0 top over the partitions' B0 views
# ===========================================================================

source $::env(FLOW_DIR)/scripts/cts_figures.tcl
read_db $::env(B0_A0_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out

# Nets named by the router's rule check, and its count of violations
proc drc_nets {file} {
  set nets {}
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $report
  return [list $count [dict keys $nets]]
}

# Shapes of each pin of a master, in the master's own coordinates
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# ---------------------------------------------------------------------------
# A0 wires against A0 views
# ---------------------------------------------------------------------------

drt::check_drc -output_file $out/b0_views_a0_drc.rpt
lassign [drc_nets $out/b0_views_a0_drc.rpt] a0_violations a0_nets

# ---------------------------------------------------------------------------
# Partitions' B0 views in place of A0's
# ---------------------------------------------------------------------------

# The layout tool names a library after its file and refuses a second
# library of the same name, so each B0 view is read from a copy named after
# its stepping. The kit's own LEF files in the list are passed over.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [[$inst getMaster] getName] 1
  }
}
set swapped 0
set changed_pins {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set name [file rootname [file tail $lef]]
  if {![dict exists $partitions $name]} {
    continue
  }
  set copy $::env(OBJECTS_DIR)/${name}_b0.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set new [[$db findLib ${name}_b0] findMaster $name]
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {[$old getName] ne $name || $old eq $new} {
      continue
    }
    if {![dict exists $changed_pins $name]} {
      set before [pin_shapes $old]
      set after [pin_shapes $new]
      set pins {}
      dict for {pin boxes} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $boxes} {
          lappend pins $pin
        }
      }
      dict set changed_pins $name $pins
      utl::info FLW 970 "$name: [llength $pins] of [dict size $after] pins differ in shape from A0's view"
    }
    if {![$inst swapMaster $new]} {
      error "B0: [$inst getName] does not take the B0 view of $name"
    }
    incr swapped
  }
}
utl::info FLW 971 "$swapped partition instances on their B0 views"

# ---------------------------------------------------------------------------
# A0 wires against B0 views
# ---------------------------------------------------------------------------

# A top wire clashes where the rule check now flags it against a partition,
# or where it no longer reaches a pin whose shapes changed.
drt::check_drc -output_file $out/b0_views_drc.rpt
lassign [drc_nets $out/b0_views_drc.rpt] b0_violations clash_nets

set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set open_nets {}
set checked_pins 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $changed_pins $name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach pin [dict get $changed_pins $name] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr checked_pins
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend pin_boxes [[$box getTechLayer] getName] $rect
      }
    }
    set reached 0
    $walk begin [$net getWire]
    while {!$reached && [$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        set wire_boxes {}
        foreach box [$via getBoxes] {
          lappend wire_boxes [[$box getTechLayer] getName] [odb::Rect [expr {[$box xMin] + $dx}] \
            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      } else {
        set wire_boxes [list [[$shape getTechLayer] getName] [$shape getBox]]
      }
      foreach {layer rect} $wire_boxes {
        foreach {pin_layer pin_rect} $pin_boxes {
          if {$layer eq $pin_layer && [$rect overlaps $pin_rect]} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      dict set open_nets [$net getName] 1
    }
  }
}
set open_nets [dict keys $open_nets]

# ---------------------------------------------------------------------------
# Clashing wires removed for the ECO's detailed route
# ---------------------------------------------------------------------------

set rerouted {}
foreach name [lsort -unique [concat $clash_nets $open_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  lappend rerouted $name
}
utl::info FLW 972 "[llength $rerouted] top nets clash with the B0 views and are routed again: $rerouted"

set file [open $out/b0_views_nets.txt w]
foreach name $rerouted {
  puts $file $name
}
close $file

write_figures $out/b0_views.txt [list [list views_a0_violations $a0_violations] \
  [list views_b0_violations $b0_violations] [list instances_swapped $swapped] \
  [list pins_changed [llength [concat {*}[dict values $changed_pins]]]] [list pins_checked $checked_pins] \
  [list nets_clashing [llength $clash_nets]] [list nets_open [llength $open_nets]] \
  [list nets_views_rerouted [llength $rerouted]]]

if {$a0_violations > 0} {
  error "B0: the A0 top reads $a0_violations rule violations against its own views; see $out/b0_views_a0_drc.rpt"
}

write_db $::env(RESULTS_DIR)/a0_final.odb
