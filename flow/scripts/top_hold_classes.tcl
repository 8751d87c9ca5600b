# ===========================================================================
# top_hold_classes.tcl : interface groups, their timing and hold cells
# ===========================================================================

# Interface group of a pin or port of the top, from its instance name
proc interface_group {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    switch -glob -- $name {
      op_* - ld_*   { return west_ports }
      st_*          { return east_ports }
      reg_*         { return north_ports }
      scan_*        { return scan_ports }
      default       { return other_ports }
    }
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  switch -regexp -matchvar match -- $inst {
    {^u_lane([0-3])$}   { return lane[lindex $match 1] }
    {^u_seq$}           { return sequencer }
    {^u_west[./]}       { return west }
    {^u_east[./]}       { return east }
    {^u_broadcast_}     { return broadcast }
    {^u_reduce[./]}     { return reduce }
    {^u_(csr|reg_front|reset)[./]} { return control }
    default             { return other }
  }
}

# Key and value lines: the mean, least and greatest latency of each group's
# flops of clk against the mean of all the top's flops, at each scene
proc group_offset_figures {scenes} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  set lines {}
  foreach scene $scenes {
    set groups {}
    set all {}
    foreach pin $pins {
      set latency [clock_pin_latency $pin $scene]
      dict lappend groups [interface_group $pin] $latency
      lappend all $latency
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach group [lsort [dict keys $groups]] {
      set offsets [lmap latency [dict get $groups $group] {expr {$latency - $mean}}]
      set key group_${group}_${scene}_offset
      lappend lines [list ${key}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]]
      lappend lines [list ${key}_min_ps [format %.1f [tcl::mathfunc::min {*}$offsets]]]
      lappend lines [list ${key}_max_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]]
    }
  }
  return $lines
}

# Lanes count as one group in the classes
proc class_group {name} {
  regsub {^lane[0-3]$} [interface_group $name] lanes group
  return $group
}

# Worst path to each endpoint under a slack, as {class slack path}
proc class_paths {kind scene slack_max} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $slack_max -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class "[class_group $start] -> [class_group $end]"
    lappend found [list $class [get_property $path slack] $path]
  }
  return $found
}

# Per class: endpoints under the margin, worst slack and the sum of what
# each misses the margin by; the worst path of each class is written whole
proc report_class_paths {kind scene margin path_file} {
  set stats {}
  set worst_paths {}
  foreach item [class_paths $kind $scene $margin] {
    lassign $item class slack path
    set slack_ps $slack
    if {![dict exists $stats $class]} {
      dict set stats $class [list 0 $slack_ps 0.0]
      dict set worst_paths $class $path
    }
    lassign [dict get $stats $class] count worst short
    if {$slack_ps < $worst} {
      set worst $slack_ps
      dict set worst_paths $class $path
    }
    dict set stats $class [list [incr count] $worst [expr {$short + $margin - $slack_ps}]]
  }

  set lines {}
  foreach class [lsort [dict keys $stats]] {
    lassign [dict get $stats $class] count worst short
    lappend lines [format "%-28s %6d %8.1f %10.1f" $class $count $worst $short]
  }
  if {$path_file ne ""} {
    set stream [open $path_file w]
    close $stream
    foreach class [lsort [dict keys $worst_paths]] {
      set stream [open $path_file a]
      puts $stream "\n=== $class, $kind, $scene ==="
      close $stream
      report_checks -path_delay $kind -scenes $scene -format full_clock_expanded -digits 1 \
        -fields {slew capacitance input_pins} \
        -to [get_property [dict get $worst_paths $class] endpoint] \
        >> $path_file
    }
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Hold cells by the groups of their chain's source and loads
# ---------------------------------------------------------------------------

proc is_hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers that only carry a signal along: hold cells, port buffers and
# repair's buffers
proc is_plain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Source of the chain that a hold cell stands in: the first driver up the
# chain that is no buffer, or the port
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unknown
    }
    if {![is_plain_buffer [$driver getInst]]} {
      return [iterm_name $driver]
    }
    set inst [$driver getInst]
  }
}

# Loads of a hold cell's chain that are no buffers, found downwards
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_plain_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [iterm_name $iterm]
      }
    }
  }
  return $loads
}

# Lines of class, chains, cells and area, and the area share of the top
proc hold_cell_classes {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  set classes {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    set cell_area [expr {$cell_area + $area}]
    if {![is_hold_cell $inst]} {
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
    set source [chain_source $inst]
    set groups [lsort -unique [lmap load [chain_loads $inst] {class_group $load}]]
    set class "[class_group $source] -> [join $groups ,]"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 {}]
    }
    lassign [dict get $classes $class] cells area_sum sources
    dict set classes $class [list [incr cells] [expr {$area_sum + $area}] [lappend sources $source]]
  }

  set lines {}
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] cells area_sum sources
    lappend lines [format "%-40s %6d %6d %8.1f" $class [llength [lsort -unique $sources]] $cells $area_sum]
  }
  set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
  lappend lines [format "hold cells by master: %s" [join [lmap {name count} $masters {list $name $count}] ", "]]
  lappend lines [format "hold area %.1f of %.1f um2 of cells, %.2f%%" $hold_area $cell_area $share]
  return $lines
}
