# ===========================================================================
# macro_place.tcl : bank macros and partitions, found by query
# ===========================================================================

source $::env(FLOW_DIR)/scripts/outline.tcl

set block [ord::get_db_block]

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

set level $::env(LAYOUT_LEVEL)

# -------------------------------------------------------------------------
# Lane: four banks, each a facing pair with its registers between
# -------------------------------------------------------------------------
if {$level eq "lane"} {
  set macros [instances_of fakeregfile_128x64]
  if {[llength $macros] != 8} {
    utl::error FLW 921 "lane has [llength $macros] register file macros, not 8"
  }


  # Sorted by name, the macros come bank by bank, low half first. The low
  # half stands west as MY, the high half east as R0, pins facing.
  foreach {low high} $macros bank {0 1 2 3} {
    set x [lindex $outline_pair_x $bank]
    set x_east [expr {$x + $outline_pair_east}]
    place_macro -macro_name [lindex $low 0] -location [list $x $outline_macro_y] -orientation MY -exact
    place_macro -macro_name [lindex $high 0] -location [list $x_east $outline_macro_y] -orientation R0 -exact
    utl::info FLW 922 "bank $bank: [lindex $low 0] MY at $x, [lindex $high 0] R0 at $x_east"
  }
}

# -------------------------------------------------------------------------
# Top: partitions in their rows, lanes 2 and 3 mirrored
# -------------------------------------------------------------------------
if {$level eq "top"} {
  foreach {name place} $outline_partitions {
    lassign $place x y orient
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 923 "no partition instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
  set partitions [instances_of {vlane vseq}]
  if {[llength $partitions] != 5} {
    utl::error FLW 924 "top has [llength $partitions] partitions, not 5"
  }
}
