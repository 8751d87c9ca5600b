# ===========================================================================
# top_cts_repair.tcl : port buffers, partition clock pins, repair
# ===========================================================================

source $::env(FLOW_DIR)/scripts/top_clock_figures.tcl
source $::env(FLOW_DIR)/scripts/top_hold_repair.tcl

# Nets above an input along its chain of clock buffers, nearest first
proc clock_ancestors {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [$input getNet]
    lappend nets $net
  }
  return $nets
}

# Buffers left driving nothing, from a net upwards
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    utl::info FLW 978 "[$inst getName] drove nothing else and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# A port wired straight to a partition pin is held from buffering until
# global routing, and came without the buffer that every switching port
# needs (scan_in[30] to lane 3 in a trial route). One is put at the port,
# and the wire on to the partition is held like the port's own was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set partition_pin [lindex [$net getITerms] 0]
  if {![[[$partition_pin getInst] getMaster] isBlock]} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  regsub -all {\W} $name _ stem
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$stem \
    -net_name port_net_$stem -location $place
  $net setDoNotTouch $held
  set wire [$partition_pin getNet]
  if {$held && $wire ne $net} {
    $wire setDoNotTouch 1
    odb::dbBoolProperty_create $wire held_crossing 1
  }
  utl::info FLW 987 "$name: buffer put at the port, before [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"
}
detailed_placement

# The repairs after the tree may remove a buffer that they see as useless,
# and one removed the buffer of op_valid in run T23, leaving the port on a
# gate. The buffer alone on each signal port's net is therefore kept from
# every later repair.
source $::env(FLOW_DIR)/scripts/top_cts_port_buffers.tcl
set kept_port_buffers 0
dict for {port inst} [port_net_cells $block] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept_port_buffers
  } else {
    utl::warn FLW 996 "$port: the port's net meets [$inst getName], not a buffer"
  }
}
utl::info FLW 997 "$kept_port_buffers port buffers kept from the later repairs"

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The clock plan puts each partition's registers later than the mean of the
# top flops, by TOP_CLOCK_AIM_PARTITIONS at the slow corner, so that the
# lanes' outputs into the east registers keep their hold budget after the
# west registers have been clocked early. The tree builder lines up the
# latest register of each partition (the max clock tree path of its view)
# instead of their mean, so a partition that lies later than its aim by more
# than a margin has the buffer that drives its clock pin fed from a net
# further up the tree, at the level that brings it nearest the aim, as long
# as the slew at that buffer stays within the tree's aim. A buffer that
# drives two partitions moves them together.
set balance_scene  slow
set balance_lead   [expr {-$::env(TOP_CLOCK_AIM_PARTITIONS)}]
set balance_margin 10.0
set balance_slew   50.0

set top_latencies {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDF|DFF)} $cell]} {
    lappend top_latencies [clock_pin_latency [get_full_name $pin] $balance_scene]
  }
}
set aim [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies] - $balance_lead}]
utl::info FLW 979 [format "top flops at %.1f ps, partitions aimed at %.1f ps" [expr {$aim + $balance_lead}] $aim]

# Partitions grouped by the buffer that drives their clock pins
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [lindex [partition_latency $inst $balance_scene] 0]
  set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict lappend groups [$driver getInst] $inst
}

proc group_offsets {members scene aim} {
  set offsets {}
  foreach inst $members {
    lappend offsets [expr {[lindex [partition_latency $inst $scene] 2] - $aim}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

dict for {buffer members} $groups {
  set names [lmap inst $members {$inst getName}]
  set offsets [group_offsets $members $balance_scene $aim]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  utl::info FLW 980 [format "%s: registers %s ps from the aim" [join $names ", "] \
    [join [lmap offset $offsets {format %+.1f $offset}] ", "]]
  if {$mean <= $balance_margin} {
    continue
  }
  set input [$buffer findITerm A]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || [llength [$output getITerms]] != [llength $members] + 1} {
    utl::warn FLW 982 "[join $names ", "]: the buffer on the clock pin drives other sinks too, so it stays"
    continue
  }

  set first [$input getNet]
  set best $first
  set best_worst [worst_offset $offsets]
  foreach net [clock_ancestors $input] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set now [group_offsets $members $balance_scene $aim]
    set slew [get_property [get_pins [$buffer getName]/A] slew_max_rise]
    utl::info FLW 983 [format "  %s fed from %s: %s ps, slew %.1f ps" [$buffer getName] [$net getName] \
      [join [lmap offset $now {format %+.1f $offset}] ", "] $slew]
    if {[worst_offset $now] < $best_worst && $slew <= $balance_slew} {
      set best $net
      set best_worst [worst_offset $now]
    }
    if {[tcl::mathfunc::max {*}$now] < -$balance_margin} {
      break
    }
  }
  $input disconnect
  $input connect $best
  if {$best ne $first} {
    remove_idle_buffers $first
  }
  estimate_parasitics -placement
  utl::info FLW 981 [format "%s fed from %s, worst %.1f ps from the aim" [$buffer getName] [$best getName] $best_worst]
}

# ---------------------------------------------------------------------------
# Timing by interface group before repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/top_hold_classes.tcl
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $reports
set lines {}
foreach {kind scene margin} {min fast 10 min slow 10 max slow 50 max fast 50 min fast 150 min slow 150 max slow 400} {
  lappend lines "# $kind $scene: class, endpoints under $margin ps, worst ps, sum short of it ps"
  lappend lines {*}[report_class_paths $kind $scene $margin $reports/4_cts_paths_${kind}_${scene}.rpt]
}
set stream [open $reports/4_cts_classes.txt w]
puts $stream [join $lines \n]
close $stream

# ---------------------------------------------------------------------------
# Repair, then slack and the top flops against each partition
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/cts_repair.tcl

# The scan ports are false paths in the functional constraints, so their
# hold checks, which the shift mode keeps, get no repair above. The hold
# side is taken back and repaired here, and the constraints written for the
# later stages keep it, so that their repairs cover these ends as well.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

set lines {}
foreach scene {slow fast} {
  lappend lines [list setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]]
  lappend lines [list hold_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]]
}
lappend lines {*}[partition_clock_figures {slow fast}]
lappend lines {*}[group_offset_figures {slow fast}]
write_figures $::env(BUILD)/$::env(DESIGN_NAME)/reports/4_cts_top.txt $lines

set stream [open $reports/4_cts_hold_cells.txt w]
puts $stream [join [hold_cell_classes] \n]
close $stream
