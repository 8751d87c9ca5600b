# ===========================================================================
# power_sources.tcl : bump feed points on the M9 straps, for sign-off
# ===========================================================================

# Each bump of a rail feeds every strap of that rail under its pad, at the
# bump's height. The list is written in the form of the sign-off settings.

source $::env(FLOW_DIR)/scripts/outline.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$outline_bump_pad / 2}]
set out $::env(BUILD)/$::env(DESIGN_NAME)/power_sources.toml
set file [open $out w]
puts $file "# Written by flow/scripts/power_sources.tcl from the top's power grid."

foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  foreach bump [set outline_bumps_$net] {
    lassign $bump x y
    set fed 0
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$x1 > $x - $half && $x0 < $x + $half && $y >= $y0 && $y <= $y1} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
        incr fed
      }
    }
    if {$fed == 0} {
      utl::error FLW 971 "bump of $net at $x $y lies over no strap of its rail"
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 972 "$net: [llength [set outline_bumps_$net]] bumps, [llength $points] feed points"
}
close $file
