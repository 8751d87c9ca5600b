# ===========================================================================
# flat_timing.tcl : every level's netlist timed together, one corner and mode
# ===========================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set out    $::env(FLAT_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
set top $::env(FLAT_TOP)
foreach level [concat $top $::env(FLAT_PARTITIONS)] {
  read_verilog $::env(FLAT_NETLIST_$level)
}
link_design $top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Each level's file is read once for every instance of it. With auto, an
# extracted file is taken only when it is not older than the level's
# netlist, otherwise the estimate from the level's placement stands in;
# extracted takes the extracted file or stops.
proc parasitics_of {level} {
  set extracted $::env(FLAT_EXTRACTED_$level)
  set netlist $::env(FLAT_NETLIST_$level)
  switch -- $::env(FLAT_PARASITICS) {
    none {
      return [list none ""]
    }
    estimated {
      return [list estimated $::env(FLAT_ESTIMATED_$level)]
    }
    extracted {
      if {![file exists $extracted]} {
        error "flat_timing: no extracted parasitics of $level at $extracted"
      }
      return [list extracted $extracted]
    }
    auto {
      if {[file exists $extracted] && [file mtime $extracted] >= [file mtime $netlist]} {
        return [list extracted $extracted]
      }
      return [list estimated $::env(FLAT_ESTIMATED_$level)]
    }
  }
  error "flat_timing: FLAT_PARASITICS is auto, extracted, estimated or none, not $::env(FLAT_PARASITICS)"
}

set sources {}
foreach level [concat $top $::env(FLAT_PARTITIONS)] {
  lassign [parasitics_of $level] kind file
  if {$kind ne "none" && ![file exists $file]} {
    error "flat_timing: no parasitics file $file for $level"
  }
  if {$level eq $top} {
    set paths [list ""]
  } else {
    set paths [lmap cell [get_cells * -filter "ref_name == $level"] { get_full_name $cell }]
    if {![llength $paths]} {
      error "flat_timing: $top holds no instance of $level"
    }
  }
  dict set sources $level [list $kind $file $paths]
}

proc read_parasitics {sources} {
  dict for {level source} $sources {
    lassign $source kind file paths
    if {$kind eq "none"} continue
    foreach path $paths {
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets of a built tree count from the registers' mean arrival,
# which needs the wires, so the parasitics are read ahead of the constraints
# as well. They are read again afterwards because a load set later is only
# timed right from the next read.
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_parasitics $sources
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The register files have only a typical view, so they are derated by 10%
# each way, as at the lane level, instead of the 5% of the top's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

read_parasitics $sources

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set summary [open $out/summary.txt w]
puts $summary "corner              $corner"
puts $summary "mode                $mode"
puts $summary "clocks              $clocks"
dict for {level source} $sources {
  lassign $source kind file paths
  puts $summary "parasitics          $level $kind [llength $paths] $file"
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat_timing: unread annotation report: $annotation"
}
puts $summary "unannotated_drivers $unannotated"

foreach clock [all_clocks] {
  puts $summary "clock_period_ps     [get_name $clock] [format %.1f [get_property $clock period]]"
}
puts $summary "setup_wns_ps        [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps        [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps         [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps         [format %.1f [total_negative_slack -min]]"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $out/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
  -format end > $out/setup_ends.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
  -format end > $out/hold_ends.rpt

if {$mode ne "func"} {
  close $summary
  exit
}

# ---------------------------------------------------------------------------
# Transitions
# ---------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
with_output_to_variable slews { report_check_types -max_slew -violators }
puts $summary "slew_violators      [regexp -all {\(VIOLATED\)} $slews]"

# A pin or port that a clock reaches as a clock, clock gate outputs included,
# is held to the clock limit.
proc note_slew {object} {
  global worst
  set class [expr {[llength [get_property $object clocks]] ? "clock" : "data"}]
  set slew [get_property $object slew_max]
  if {$slew ne "" && $slew > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slew [get_full_name $object]]
  }
}

set worst [dict create data {0.0 none} clock {0.0 none}]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical]} {
    note_slew $pin
  }
}
foreach port [get_ports *] {
  note_slew $port
}
lassign [dict get $worst data] slew where
puts $summary "transition_data_ps  [format %.1f $slew] $where"

# Before the clock tree is built the clock nets are single unbuffered nets,
# so their slews mean nothing.
if {$clocks eq "propagated"} {
  lassign [dict get $worst clock] slew where
  puts $summary "transition_clock_ps [format %.1f $slew] $where"
} else {
  puts $summary "transition_clock_ps ideal"
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# Every register that launches or captures a path through a port of the top
# or of a partition instance, with the instance that holds it and its clock
# arrival, midway between early and late. Macros and clock gates are left
# out, as they are no sinks of the clock tree.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set boundary [get_ports *]
foreach level $::env(FLAT_PARTITIONS) {
  foreach path [lindex [dict get $sources $level] 2] {
    lappend boundary {*}[get_pins -of_objects [get_cells [escaped $path]]]
  }
}

set levels [dict create $top $top]
dict for {level source} $sources {
  foreach path [lindex $source 2] {
    if {$path ne ""} {
      dict set levels $path $level
    }
  }
}

set registers [dict create]
foreach object $boundary {
  with_output_to_variable paths {
    report_checks -through $object -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -format summary
  }
  foreach line [split $paths "\n"] {
    if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+-?[\d.]+} $line -> start end]} continue
    foreach pin [list $start $end] {
      set at [string last "/" $pin]
      if {$at < 0} continue
      dict set registers [string range $pin 0 [expr {$at - 1}]] 1
    }
  }
}

set listing [open $out/port_registers.txt w]
set count 0
foreach name [lsort [dict keys $registers]] {
  set cell [get_cells -quiet [escaped $name]]
  if {![llength $cell] || ![get_property $cell is_sequential]} continue
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} continue
  set holder $top
  set at [string first "/" $name]
  if {$at > 0} {
    set holder [string range $name 0 [expr {$at - 1}]]
  }
  set level [dict get $levels $holder]
  foreach clock [get_property $clock_pin clocks] {
    if {$clocks eq "propagated"} {
      set early [get_property $clock_pin arrival_min_rise]
      set late [get_property $clock_pin arrival_max_rise]
      set arrival [format %.2f [expr {($early + $late) / 2.0}]]
    } else {
      set arrival ideal
    }
    puts $listing "$level $holder [get_name $clock] $arrival $name"
    incr count
  }
}
close $listing
puts $summary "port_registers      $count"
close $summary
