# ===========================================================================
# top_cts_port_buffers.tcl : the cell alone on each signal port's net
# ===========================================================================

# Instance of the one cell on each signal port's net, by port name. Ports
# whose net has no cell or several are left out.
proc port_net_cells {block} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    dict set cells [$bterm getName] [[lindex [$net getITerms] 0] getInst]
  }
  return $cells
}
