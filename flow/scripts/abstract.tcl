# ===========================================================================
# abstract.tcl : block LEF and one corner's timing view
# ===========================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The constraints are read without their driving cells,
# which would otherwise be counted into every arc of the view.

# Shapes of each signal pin's own net that join the pin, through shapes that
# reach into the band along the die's edge: wire segments and every box of
# each via (cuts included), in database units. The pin's own boxes are left
# out, since the abstract draws them already. Only the given layers count.
proc write_edge_pin_shapes {block band layers file} {
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] + $band}]
  set x1 [expr {[$die xMax] - $band}]
  set y0 [expr {[$die yMin] + $band}]
  set y1 [expr {[$die yMax] - $band}]
  set out [open $file w]
  puts $out "# pin layer x1 y1 x2 y2 (database units), written by abstract.tcl"
  set total 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set seeds {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend seeds [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # Groups: a segment alone, or the boxes of one via.
    set groups {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set boxes [[$shape getVia] getBoxes]
        } else {
          set boxes [$via getBoxes]
        }
        lassign [$shape getViaXY] vx vy
        set group {}
        foreach box $boxes {
          lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
      } else {
        set group [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      # Only shapes that reach into the band, on the pins' layers and those
      # next to them: wires down to the cells stay obstructions, so that the
      # top reaches a pin only where a pin is.
      set near 0
      foreach rect $group {
        lassign $rect layer a b c d
        if {$layer ni $layers} { set near 0; break }
        if {$a < $x0 || $c > $x1 || $b < $y0 || $d > $y1} { set near 1 }
      }
      if {$near} { lappend groups $group }
    }
    # Grow from the pin's boxes through touching shapes on one layer.
    set joined $seeds
    set found 1
    while {$found} {
      set found 0
      set rest {}
      foreach group $groups {
        set touch 0
        foreach rect $group {
          lassign $rect layer a b c d
          foreach have $joined {
            lassign $have l2 e f g h
            if {$l2 eq $layer && $a <= $g && $e <= $c && $b <= $h && $f <= $d} { set touch 1; break }
          }
          if {$touch} { break }
        }
        if {$touch} {
          lappend joined {*}$group
          set found 1
        } else {
          lappend rest $group
        }
      }
      set groups $rest
    }
    foreach rect [lsort -unique [lrange $joined [llength $seeds] end]] {
      if {$rect in $seeds} { continue }
      puts $out "[$bterm getName] [join $rect { }]"
      incr total
    }
  }
  close $out
  puts "edge pin shapes: $total written to $file"
}

set stage $::env(LAYOUT_STAGE)
set corner $::env(LAYOUT_CORNER)
# Views of the routed partition feed the top; those of a placed one go to a
# folder of their own.
set out $::env(BUILD)/$::env(DESIGN_NAME)/views
if {$stage ne "6_final"} {
  set out $out/placed
}
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage is timed on its extracted wires and its built tree, a
# placed one on estimates with ideal clocks.
set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set sdc [open $::env(LAYOUT_SDC)]
set plain [open $::env(OBJECTS_DIR)/${stage}_views.sdc w]
while {[gets $sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $plain $line
  }
}
close $sdc
close $plain
source $::env(OBJECTS_DIR)/${stage}_views.sdc

# scan_en is left free, so that the view carries the shift arcs as well as
# the functional ones. The top holds it by case analysis in each mode.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

# The view starts at the clock pin: the top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
# Layers are closed but for 2 um along the edge, where the top's router
# must reach the pins from outside, and the shapes there are kept as drawn.
# A block closed on every layer in use covers its own edge pins, and shapes
# grown to merge shut the top out of 18 to 78 of them.
#
# The partition's own wires and vias that join an edge pin within that band
# are then moved from the obstructions into the pin (edge_pins.py): drawn as
# obstructions of no net, they read as foreign shapes where the top's wire
# ends on the pin, and their cuts, which the writer leaves out, let the top's
# router drop a via on the pin beside the partition's own.
set band_um 2.0
if {$corner eq "slow"} {
  set raw $::env(OBJECTS_DIR)/${stage}_abstract.lef
  write_abstract_lef -bloat_factor 0 -edge_detail $band_um $raw
  set table $::env(OBJECTS_DIR)/${stage}_edge_pins.tsv
  write_edge_pin_shapes [ord::get_db_block] [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}] \
    {M3 V3 M4 V4 M5 V5 M6} $table
  puts [exec python3 $::env(FLOW_DIR)/scripts/edge_pins.py \
    --dbu [[ord::get_db_block] getDbUnitsPerMicron] $raw $table $out/$::env(DESIGN_NAME).lef]
}
