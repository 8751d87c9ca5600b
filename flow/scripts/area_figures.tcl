# ===========================================================================
# area_figures.tcl : cell count, areas and utilization of a database
# ===========================================================================

# Cells are counted without taps, fillers and decaps, and utilization takes
# every cell but fillers over the core, as sign-off counts both.
proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [regexp {^FILLER} [$master getName]]} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {![regexp {^(TAPCELL|DECAP)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  return [list [list cells $cells] [list cell_area [format %.1f $cell_area]] \
    [list macro_area [format %.1f $macro_area]] \
    [list utilization [format %.1f [expr {100 * ($used_area + $macro_area) / $core_area}]]]]
}
