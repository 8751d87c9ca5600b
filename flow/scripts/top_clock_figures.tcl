# ===========================================================================
# top_clock_figures.tcl : partition latency against the top's registers
# ===========================================================================

# Clock tree path tables of a partition's view, read from the Liberty file
# of one corner. The result maps the clock pin to its min and max table,
# each a list of its index and values.
proc view_tree_tables {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream

  set templates {}
  set template {}
  set pin {}
  set kind {}
  set in_rise 0
  set tables {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {^index_1\("([^"]*)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template {}
    } elseif {[regexp {^pin\("?([^")]*)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {^cell_rise\((\w*)\)} $line -> name]} {
      set in_rise 1
      set table_template $name
      set own_index {}
    } elseif {$in_rise && [regexp {^index_1\("([^"]*)"\)} $line -> index]} {
      set own_index [split $index ,]
    } elseif {$in_rise && [regexp {^values\("([^"]*)"\)} $line -> values]} {
      if {$own_index eq "" && $table_template ne "scalar"} {
        set own_index [dict get $templates $table_template]
      }
      dict set tables $pin $kind [list $own_index [split $values ,]]
      set in_rise 0
      set kind {}
    }
  }
  return $tables
}

# Liberty view of a partition at one scene
proc view_path {master scene} {
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[file tail $file] eq "${master}_${scene}.lib"} {
      return $file
    }
  }
  utl::error FLW 971 "no $scene view of $master among the flow's Liberty files"
}

# Value of a table of one input, interpolated at x
proc table_value {table x} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Latency of a clock pin at one scene, midway between its early and late
# arrival, as sign-off takes it
proc clock_pin_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Clock pin of a partition, its latency at one scene and the mean latency of
# the partition's registers behind it, which adds the view's clock tree path
# at the pin's slew, midway between its min and max table
proc partition_latency {inst scene} {
  set master [[$inst getMaster] getName]
  set tables [view_tree_tables [view_path $master $scene]]
  if {[dict size $tables] != 1} {
    utl::error FLW 973 "$master $scene view: [dict size $tables] clock pins with a clock tree path, not one"
  }
  set pin [lindex [dict keys $tables] 0]
  set name [$inst getName]
  set slew [get_property [get_pins $name/$pin] slew_max_rise]
  set inside [expr {([table_value [dict get $tables $pin min] $slew] + \
    [table_value [dict get $tables $pin max] $slew]) / 2.0}]
  set pin_latency [clock_pin_latency $name/$pin $scene]
  return [list $pin $pin_latency [expr {$pin_latency + $inside}]]
}

# ---------------------------------------------------------------------------
# Registers of the top that exchange data with each partition
# ---------------------------------------------------------------------------

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![regexp {^ICG} [$master getName]]}]
}

# Flops of the top that a partition pin reaches through logic alone, forward
# from an output and back from an input. Other partitions, clock gates and
# ports end the search.
proc partner_flops {iterm} {
  set found {}
  set seen {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set queue [list $net]
  set forward [$iterm isOutputSignal]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$forward} {
      set steps {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend steps [$load getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set steps [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach inst $steps {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      if {[is_flop $inst]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
          continue
        }
        if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
          lappend queue $next_net
        }
      }
    }
  }
  return $found
}

# Key and value lines: the top's own flops of each clock, then for every
# partition the mean latency of its registers (pin arrival plus the view's
# clock tree path) and the least and greatest latency of the top flops that
# exchange data with it, as offsets from that mean.
proc partition_clock_figures {scenes} {
  set block [ord::get_db_block]
  set lines {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set partitions [[$inst getMaster] getName] 1
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![dict exists $partitions $cell] && ![regexp {^ICG} $cell]} {
        lappend pins [get_full_name $pin]
      }
    }
    foreach scene $scenes {
      set latencies {}
      foreach pin $pins {
        set latency [clock_pin_latency $pin $scene]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      if {[llength $latencies] == 0} {
        continue
      }
      set key top_${name}_${scene}_flops
      lappend lines [list $key [llength $latencies]]
      lappend lines [list ${key}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$latencies]]]
      lappend lines [list ${key}_latency_mean_ps \
        [format %.1f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]]
      lappend lines [list ${key}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$latencies]]]
    }
  }

  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set partners {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_* $pin]} {
        continue
      }
      lappend partners {*}[partner_flops $iterm]
    }
    set partners [lsort -unique $partners]
    lappend lines [list part_${name}_top_flops [llength $partners]]

    foreach scene $scenes {
      lassign [partition_latency $inst $scene] clock_pin pin_latency mean
      set offsets {}
      foreach partner $partners {
        set latency [clock_pin_latency [$partner getName]/CLK $scene]
        if {$latency ne ""} {
          lappend offsets [expr {$latency - $mean}]
        }
      }
      set key part_${name}_${scene}
      lappend lines [list ${key}_pin_ps [format %.1f $pin_latency]]
      lappend lines [list ${key}_registers_mean_ps [format %.1f $mean]]
      if {[llength $offsets] > 0} {
        set least [tcl::mathfunc::min {*}$offsets]
        set most [tcl::mathfunc::max {*}$offsets]
        lappend lines [list ${key}_top_offset_min_ps [format %.1f $least]]
        lappend lines [list ${key}_top_offset_max_ps [format %.1f $most]]
        set worst [expr {max($worst, abs($least), abs($most))}]
      }
    }
  }
  lappend lines [list part_top_offset_worst_ps [format %.1f $worst]]
  return $lines
}
