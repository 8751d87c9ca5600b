# ===========================================================================
# top_cts_prepare.tcl : partition views checked before the top's tree
# ===========================================================================

source $::env(FLOW_DIR)/scripts/cts_prepare.tcl
source $::env(FLOW_DIR)/scripts/top_clock_figures.tcl

# The tree is balanced against the clock tree path of each partition's view.
# A view written from a placed partition has none and a clock pin that
# carries the whole of its clock net, which gave a leaf slew of 876 ps and
# top flops clocked 330 ps late, so such views stop the stage here.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  foreach scene $::env(CORNERS) {
    set path [view_path $master $scene]
    set tables [view_tree_tables $path]
    if {[dict size $tables] == 0} {
      utl::error FLW 975 "$path has no clock tree path: it was written before the partition's tree was built"
    }
    dict for {pin table} $tables {
      set latest [tcl::mathfunc::max {*}[lindex [dict get $table max] 1]]
      if {$latest <= 0.0} {
        utl::error FLW 976 "$path gives $master/$pin a clock tree path of $latest ps: it was written before the partition's tree was built"
      }
      utl::info FLW 977 [format "%s %s: clock tree path of %s up to %.1f ps" $master $scene $pin $latest]
    }
  }
}

# ---------------------------------------------------------------------------
# Clock plan
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/top_clock_plan.tcl
