# ===========================================================================
# route_markers.tcl : nets with router markers routed again
# ===========================================================================

# The router's last check can find a top wire that ends in a partition's
# open edge band next to the obstruction closing the partition's inside, a
# spacing marker that its search rounds do not mend. The nets of each marker
# against a partition are routed again with a keep-out on the marker's layer,
# 0.3 um either side of the marker across the track and along the whole of
# that edge of the partition, so that the new route does not end next to the
# obstruction elsewhere. The keep-outs are removed after.
# The named nets' wires removed and the nets routed again, globally and then
# in detail, around whatever keep-outs stand
proc route_nets_again {block names} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
}

# V6 cut pairs of the routed block under the deck's spacing, each as
# {x1 y1 x2 y2 net1 net2} in um, read from a DEF of it written here
proc cut_pairs {def} {
  write_def $def
  set pairs {}
  foreach line [split [exec python3 $::env(FLOW_DIR)/../scripts/cut_spacing.py $def] "\n"] {
    if {[lindex $line 0] eq "pair"} {
      lappend pairs [lrange $line 2 end]
    }
  }
  return $pairs
}

set marker_block [ord::get_db_block]
set marker_dbu [$marker_block getDbUnitsPerMicron]
set marker_file $::env(REPORTS_DIR)/5_route_markers.rpt
detailed_route -check_only -output_drc $marker_file

set marker_nets {}
set keepouts {}
set sources ""
set handle [open $marker_file]
while {[gets $handle line] >= 0} {
  if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
    continue
  }
  if {![regexp {inst:(\S+)} $sources -> partition]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend marker_nets $name
    }
  }
  set box [[$marker_block findInst $partition] getBBox]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lappend keepouts [list $layer [expr {$x1 - 0.3}] [expr {[$box yMin] / double($marker_dbu)}] \
      [expr {$x2 + 0.3}] [expr {[$box yMax] / double($marker_dbu)}]]
  } else {
    lappend keepouts [list $layer [expr {[$box xMin] / double($marker_dbu)}] [expr {$y1 - 0.3}] \
      [expr {[$box xMax] / double($marker_dbu)}] [expr {$y2 + 0.3}]]
  }
}
close $handle
set marker_nets [lsort -unique $marker_nets]
utl::info FLW 989 "router markers against partitions: [llength $keepouts], nets [join $marker_nets {, }]"

if {[llength $marker_nets] > 0} {
  set tech [[ord::get_db] getTech]
  set obstructions {}
  foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $marker_block [$tech findLayer $layer] \
      [expr {round($x1 * $marker_dbu)}] [expr {round($y1 * $marker_dbu)}] \
      [expr {round($x2 * $marker_dbu)}] [expr {round($y2 * $marker_dbu)}]]
  }
  route_nets_again $marker_block $marker_nets
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  detailed_route -check_only -output_drc $marker_file
}

# Two V6 cuts closer than the kit's DRC deck allows (45 nm) pass the
# router's check, whose rules allow 34 nm; the router leaves them as a short
# M7 jog between two vias of one net where it reaches a partition's pin. The
# nets of each pair are routed again with a keep-out on M7 over the pair,
# 0.1 um around it, so that the new route does not jog there, and the
# keep-outs are removed after.
set cut_def $::env(RESULTS_DIR)/5_route_cuts.def
set cut_layer [[[ord::get_db] getTech] findLayer M7]
for {set round 0} {$round < 3} {incr round} {
  set cut_nets {}
  set cut_keepouts {}
  foreach pair [cut_pairs $cut_def] {
    lassign $pair x1 y1 x2 y2 first second
    lappend cut_nets $first $second
    lappend cut_keepouts [odb::dbObstruction_create $marker_block $cut_layer \
      [expr {round(([tcl::mathfunc::min $x1 $x2] - 0.1) * $marker_dbu)}] \
      [expr {round(([tcl::mathfunc::min $y1 $y2] - 0.1) * $marker_dbu)}] \
      [expr {round(([tcl::mathfunc::max $x1 $x2] + 0.1) * $marker_dbu)}] \
      [expr {round(([tcl::mathfunc::max $y1 $y2] + 0.1) * $marker_dbu)}]]
  }
  set cut_nets [lsort -unique $cut_nets]
  utl::info FLW 958 "V6 cut pairs under 45 nm, round $round: [llength $cut_keepouts], nets [join $cut_nets {, }]"
  if {[llength $cut_nets] == 0} {
    break
  }
  route_nets_again $marker_block $cut_nets
  foreach keepout $cut_keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
file delete $cut_def

