# ===========================================================================
# top_port_buffers.tcl : a buffer on every signal input of the top
# ===========================================================================

source $::env(FLOW_DIR)/scripts/release_keepouts.tcl

# The placer buffers the top's input ports, but in one layout it passed
# op_valid by, whose one load is a gate of the west unit, and sign-off
# refuses a port that meets logic without a buffer. A signal input whose one
# load is neither a buffer nor a partition pin gets a buffer beside its
# pin. Ports wired straight to a partition get theirs after the tree.
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_buffered 0
foreach bterm [$port_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set master [[$load getInst] getMaster]
  if {[$master isBlock] || [string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
    -buffer_cell BUFx3_ASAP7_75t_SL -location [list [expr {$x / double($port_dbu)}] [expr {$y / double($port_dbu)}]]
  utl::info FLW 963 "input [$bterm getName]: buffer inserted before [[$load getInst] getName]"
  incr port_buffered
}
utl::info FLW 964 "$port_buffered signal inputs without a buffer buffered"
