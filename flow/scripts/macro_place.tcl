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
# Lane: four banks of two macros, pins towards the datapath
# -------------------------------------------------------------------------
if {$level eq "lane"} {
  set macros [instances_of fakeregfile_128x64]
  if {[llength $macros] != 8} {
    utl::error FLW 921 "lane has [llength $macros] register file macros, not 8"
  }

  # Every macro faces the central datapath: the west banks stand MY with
  # their pins on the east edge, the east banks R0 with their pins on the
  # west edge. A bank's buses then cross only the macros farther out.
  foreach macro $macros x $outline_macro_x index {0 1 2 3 4 5 6 7} {
    set orient [expr {$index < 4 ? "MY" : "R0"}]
    place_macro -macro_name [lindex $macro 0] -location [list $x $outline_macro_y] -orientation $orient -exact
    utl::info FLW 922 "[lindex $macro 0] $orient at $x"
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
