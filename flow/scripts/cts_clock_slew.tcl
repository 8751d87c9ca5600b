# ===========================================================================
# cts_clock_slew.tcl : repeaters on clock nets past the slew aim
# ===========================================================================

# The tree builder aims its slew at the register clock pins only, so a net
# between two of its levels can carry its far loads past the clock limit of
# 60 ps. In the lane a trunk buffer drove ten leaf buffers spread over 45 um
# of rows, and the far four read 62 to 67 ps. The loads of a clock net that
# read over 54 ps at the slow corner get a repeater of the driver's cell,
# placed halfway from the driver to their centre, and the check is repeated.
set clock_slew_aim 54.0
set clock_repeaters 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set found 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name]} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[get_property $pin slew_max] > $clock_slew_aim} {
        lappend far $iterm
      }
    }
    if {$driver eq "" || [llength $far] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x [expr {($x / [llength $far] + $dx) / 2.0 / $dbu}]
    set y [expr {($y / [llength $far] + $dy) / 2.0 / $dbu}]
    set cell [[[$driver getInst] getMaster] getName]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name ${name}_repeater \
      -net_name ${name}_repeater -location [list $x $y]
    utl::info FLW 988 "$name: repeater $cell at [format {%.1f %.1f} $x $y] for [llength $far] loads over $clock_slew_aim ps"
    incr clock_repeaters
    incr found
  }
  if {$found == 0} {
    break
  }
}
if {$clock_repeaters > 0} {
  detailed_placement
  estimate_parasitics -placement
}
