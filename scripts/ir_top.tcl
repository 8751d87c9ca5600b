# ===========================================================================
# ir_top.tcl : static drop of the top with partition loads
# ===========================================================================

# The solver draws a hardened block's current at one node in its middle.
# So every partition is taken out of the grid, its supply pins are kept as
# wires of their net, and its current is drawn by small loads along them.

# Load cells, one for each supply net, with a pin of the partitions' pin
# layer's minimum width. They are read from LEF ahead of the design, because
# a master made later in the database is unknown to the timer, which the
# solver asks for every instance's cell.
set load_lef [file rootname $::env(IR_VOLTAGE)].loads.lef
set size 0.032
set file [open $load_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {supply use} {VDD POWER VSS GROUND} {
  puts $file "MACRO IR_LOAD_$supply\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $file "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $::env(IR_PIN_LAYER) ;"
  puts $file "        RECT 0 0 $size $size ;\n    END\n  END $supply\nEND IR_LOAD_$supply"
}
puts $file "END LIBRARY"
close $file

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $load_lef
read_def $::env(IR_DEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------

# Ohms a square of M1 to M7 and ohms a cut of V1 to V8, from the platform's
# set_layer_rc values (kohm a micrometre at the layer's minimum width). The
# platform has none for M8 and M9. The extraction rules give them 0.338 and
# 0.356 at their minimum width of 0.04 um; they take M7's 0.401 here, which
# is the higher and so reads the drop on the safe side. IR_OHMS may replace
# some values.
set ohms {
  M1 1.2675  M2 0.8322  M3 0.6539  M4 0.4874  M5 0.4632  M6 0.3796  M7 0.4010
  M8 0.4010  M9 0.4010
  V1 17.2    V2 17.2    V3 17.2    V4 11.8    V5 11.8    V6 8.2     V7 8.2     V8 6.3
}
if {[info exists ::env(IR_OHMS)]} {
  set ohms [dict merge $ohms $::env(IR_OHMS)]
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# ---------------------------------------------------------------------------
# Supplies and loads
# ---------------------------------------------------------------------------

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Load table: "cell NAME WATTS" for the top's own cells, or "cells_total *
# WATTS" spread evenly over its logic cells, and "partition NAME WATTS" for
# each hardened partition
set cell_watts {}
set partition_watts {}
set cells_total_watts {}
set table [open $::env(IR_LOADS)]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields kind name watts
  if {[llength $fields] != 3 || $kind ni {cell partition cells_total} || ![string is double -strict $watts]} {
    utl::error FLW 980 "unread line of $::env(IR_LOADS): $line"
  }
  dict set ${kind}_watts $name $watts
}
close $table

# The power run names instances without the database's escapes, so the
# table is matched on the plain name and the solver is given the
# database's own.
if {$cells_total_watts ne ""} {
  set logic {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend logic $inst
    }
  }
  set each [expr {[dict get $cells_total_watts *] / [llength $logic]}]
  foreach inst $logic {
    dict set cell_watts [string map {\\ {}} [$inst getName]] $each
  }
}
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $cell_watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cell_watts $name]
    incr found
  }
}
if {$found != [dict size $cell_watts]} {
  utl::error FLW 985 "[expr {[dict size $cell_watts] - $found}] cells of the load table are not in the layout"
}
utl::info FLW 986 "$found cells of the top draw [format %.3f [expr {[tcl::mathop::+ 0 {*}[dict values $cell_watts]] * 1e3}]] mW"

# ---------------------------------------------------------------------------
# Partitions: pins become wires, loads along them
# ---------------------------------------------------------------------------

set master [[ord::get_db] findMaster IR_LOAD_$net_name]
set across [$master getWidth]
set pitch [expr {round($::env(IR_LOAD_PITCH) * $dbu)}]
set wire [odb::dbSWire_create $net ROUTED]
set load_count 0

dict for {name watts} $partition_watts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "partition $name is not in the layout"
  }
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq $net_name} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    utl::error FLW 982 "partition $name has no pin on $net_name"
  }

  # Pin shapes on the pin's highest layer, in the die's coordinates. The
  # partitions stand R0, MX, MY or R180.
  set outline [$inst getBBox]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  set top_level -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list $layer [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  set shapes {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getRoutingLevel] != $top_level} {
      continue
    }
    set covered 0
    foreach other $boxes {
      lassign $other other_layer a0 b0 a1 b1
      if {$other ne $box && $other_layer eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1 &&
          ($a1 - $a0) * ($b1 - $b0) > ($x1 - $x0) * ($y1 - $y0)} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend shapes $box
    }
  }

  # Current shared by pin length
  set length 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
  }
  set points {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getName] ne $::env(IR_PIN_LAYER)} {
      utl::error FLW 984 "partition $name has its $net_name pins on [$layer getName], not $::env(IR_PIN_LAYER)"
    }
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    set along [expr {max($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, $along / $pitch)}]
    for {set i 0} {$i < $count} {incr i} {
      set offset [expr {min(($i * $along) / $count + $pitch / 2, $along - $across)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1 - $across) / 2}]
        lappend points [list [expr {$x0 + $offset}] $y [expr {double($along) / $count}]]
      } else {
        set x [expr {($x0 + $x1 - $across) / 2}]
        lappend points [list $x [expr {$y0 + $offset}] [expr {double($along) / $count}]]
      }
    }
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach point $points {
    lassign $point x y share
    set load [odb::dbInst_create $block $master "${name}__pin_$index"]
    $load setLocation $x $y
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$watts * $share / $length}]
    incr index
  }
  incr load_count $index
  utl::info FLW 983 "$name: [format %.2f [expr {$watts * 1e3}]] mW over $index loads on [llength $shapes] pin shapes"
}

# ---------------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------------

analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES) -voltage_file $::env(IR_VOLTAGE) \
  -error_file [file rootname $::env(IR_VOLTAGE)].errors
