# ===========================================================================
# scan_swap.tcl : every flip-flop to its scan twin
# ===========================================================================

# The flow's own scan replacement fails on this kit, and the two masters
# differ in pin count, so each flop is rebuilt: the scan twin takes the
# flop's name and nets, and its scan input stays open until stitching.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set keep_dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $keep_dont_touch
  incr swapped
}

# Flops with a set or reset pin, and latches, have no scan twin here.
if {[llength $refused] > 0} {
  utl::error FLW 901 "no scan twin for [llength $refused] registers: [lrange $refused 0 4]"
}
utl::info FLW 902 "scan swap: $swapped flip-flops now scan flops"
