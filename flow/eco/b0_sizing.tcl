# ===========================================================================
# b0_sizing.tcl : transition and hold misses of A0 under B0
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/cts_figures.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/a0_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out

# ---------------------------------------------------------------------------
# Free sites in bins of 10 um
# ---------------------------------------------------------------------------

# Fillers count as free. Rows are cut around the macros, so their halos
# have no sites.
set bin [expr {round(10.0 * $dbu)}]
array set site_area {}
array set used_area {}
foreach row [$block getRows] {
  set site [$row getSite]
  set box [$row getBBox]
  set y [expr {[$box yMin] / $bin}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$site getWidth]} {
    set key [expr {$x / $bin}],$y
    set site_area($key) [expr {[info exists site_area($key)] ? $site_area($key) : 0.0}]
    set site_area($key) [expr {$site_area($key) + [$site getWidth] * double([$site getHeight])}]
  }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^FILLER} [$master getName]]} {
    continue
  }
  if {![regexp {^(TAPCELL|DECAP)} [$master getName]]} {
    incr cells
  }
  lassign [$inst getLocation] x y
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  set used_area($key) [expr {[info exists used_area($key)] ? $used_area($key) : 0.0}]
  set used_area($key) [expr {$used_area($key) + [$master getWidth] * double([$master getHeight])}]
}

proc free_um2 {x y} {
  global bin site_area used_area dbu
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  set sites [expr {[info exists site_area($key)] ? $site_area($key) : 0.0}]
  set used [expr {[info exists used_area($key)] ? $used_area($key) : 0.0}]
  return [expr {($sites - $used) / ($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Timing of A0 under the B0 constraints
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco/b0_timing.tcl

# ---------------------------------------------------------------------------
# Nets over the transition limit
# ---------------------------------------------------------------------------

# Worst slew of each net over its pins, at each corner
array set net_slew {}
foreach corner $corners {
  with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner -digits 2}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    set key [get_full_name $net],$corner
    if {![info exists net_slew($key)] || $net_slew($key) < $slew} {
      set net_slew($key) $slew
    }
  }
}

set rows {}
foreach key [array names net_slew] {
  set name [lindex [split $key ,] 0]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set net [$block findNet $name]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$driver eq "NULL"} {
    set cell port
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set cell [[[$driver getInst] getMaster] getName]
    lassign [[$driver getInst] getLocation] x y
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set slews {}
  foreach corner $corners {
    lappend slews [expr {[info exists net_slew($name,$corner)] ? $net_slew($name,$corner) : "-"}]
  }
  lappend rows [list $name $cell $loads $length {*}$slews [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [free_um2 $x $y]]
}
set rows [lsort -real -decreasing -index 4 $rows]

set file [open $out/b0_sizing_slew.txt w]
puts $file [format "%-44s %-22s %6s %8s %8s %8s %8s %8s %8s" net driver fanout wire_um {*}[lmap c $corners {string cat $c _ps}] \
  x_um y_um free_um2]
foreach row $rows {
  lassign $row name cell loads length
  set slews [lrange $row 4 [expr {3 + [llength $corners]}]]
  lassign [lrange $row end-2 end] x y free
  puts $file [format "%-44s %-22s %6d %8.1f %8s %8s %8.1f %8.1f %8.1f" $name $cell $loads $length {*}$slews $x $y $free]
}
close $file

# ---------------------------------------------------------------------------
# Hold endpoints under the B0 uncertainty
# ---------------------------------------------------------------------------

set file [open $out/b0_sizing_hold.txt w]
puts $file [format "%-56s %-6s %8s %8s %8s %8s" endpoint corner slack_ps x_um y_um free_um2]
set hold_ends 0
foreach corner $corners {
  with_output_to_variable text {report_checks -path_delay min -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set x 0
    set y 0
    if {$pin ne ""} {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    }
    puts $file [format "%-56s %-6s %8.2f %8.1f %8.1f %8.1f" $name $corner $slack [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [free_um2 $x $y]]
    incr hold_ends
  }
}
close $file

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set lines [list [list stage a0_final] [list cells $cells] [list eco_budget_cells [expr {int($cells * 0.04)}]]]
foreach corner $corners {
  set count 0
  set worst 0.0
  foreach key [array names net_slew *,$corner] {
    incr count
    set worst [expr {max($worst, $net_slew($key))}]
  }
  lappend lines [list slew_nets_$corner $count] [list slew_worst_${corner}_ps [format %.1f $worst]]
  lappend lines [list setup_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]]
  lappend lines [list hold_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]]
}
lappend lines [list slew_nets [llength $rows]] [list hold_endpoints $hold_ends]
set free 0.0
foreach key [array names site_area] {
  set free [expr {$free + $site_area($key) - ([info exists used_area($key)] ? $used_area($key) : 0.0)}]
}
lappend lines [list free_area_um2 [format %.1f [expr {$free / ($dbu * $dbu)}]]]
write_figures $out/b0_sizing.txt $lines
