# ===========================================================================
# cts_figures.tcl : insertion delay, skew and slew at the registers
# ===========================================================================

# Latency of each rising-edge register's clock pin at one scene, taken
# midway between its early and late arrival, as sign-off takes it. Memories
# are counted apart from the registers.
proc register_latencies {clock scene memories} {
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory] != $memories} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend latencies [expr {($early + $late) / 2.0 - $rise}]
    }
  }
  return $latencies
}

# Key and value lines for every clock at every scene, which give the count,
# the least, mean and greatest latency and their spread for registers and for
# memories apart, and the worst clock pin slew over the scenes.
proc clock_figures {scenes} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene $scenes {
      foreach {kind memories} {registers 0 memories 1} {
        set latencies [register_latencies $clock $scene $memories]
        set key clock_${name}_${scene}_$kind
        lappend lines [list $key [llength $latencies]]
        if {[llength $latencies] == 0} {
          continue
        }
        set least [tcl::mathfunc::min {*}$latencies]
        set most [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lappend lines [list ${key}_latency_min_ps [format %.1f $least]]
        lappend lines [list ${key}_latency_mean_ps [format %.1f $mean]]
        lappend lines [list ${key}_latency_max_ps [format %.1f $most]]
        lappend lines [list ${key}_spread_ps [format %.1f [expr {$most - $least}]]]
      }
    }
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lappend lines [list clock_${name}_pin_slew_max_ps [format %.1f $slew]]
  }
  return $lines
}

proc write_figures {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file [format "%-34s %s" {*}$line]
  }
  close $file
}
