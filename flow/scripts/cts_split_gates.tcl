# ===========================================================================
# cts_split_gates.tcl : clock gates split by region before the tree
# ===========================================================================

# A clock gate of the lane drives a whole register of the datapath, whose
# flops the placer spreads over up to 307 um of the lane's width. The tree
# builder then hangs one subtree below the gate, and its upper nets bridged
# up to 89 um: routed round the bank columns, these gave 60 to 102 ps of
# clock transition at the slow corner where the estimate had 40 to 50 (run
# L24), against the 60 ps limit. Here each gate whose flops span more than
# the limit below is copied once for each band of that width, every copy
# taking the same clock, enable and test enable, and driving the flops of
# its band. The main tree then carries the clock to each copy, and each
# gated subtree stays within its band. A copy stands at the middle of its
# flops, and the placement is legalized after.

namespace eval split_gates {
  variable limit 50.0

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc run {} {
    variable limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit_dbu [expr {$limit * $dbu}]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    set copies 0
    set split 0
    foreach gate $gates {
      set output [$gate findITerm GCLK]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [list [lindex [centre [$iterm getInst]] 0] $iterm]
        }
      }
      if {[llength $sinks] < 2} {
        continue
      }
      set sinks [lsort -integer -index 0 $sinks]
      set low [lindex $sinks 0 0]
      set high [lindex $sinks end 0]
      set span [expr {$high - $low}]
      if {$span <= $limit_dbu} {
        continue
      }
      set bands [expr {int(ceil($span / $limit_dbu))}]
      set width [expr {double($span) / $bands}]
      set members [dict create]
      foreach sink $sinks {
        set band [expr {min($bands - 1, int(([lindex $sink 0] - $low) / $width))}]
        dict lappend members $band [lindex $sink 1]
      }
      # The gate itself keeps the band nearest to it
      set here [lindex [centre $gate] 0]
      set keep [expr {max(0, min($bands - 1, int(($here - $low) / $width)))}]
      if {![dict exists $members $keep]} {
        set keep [lindex [dict keys $members] 0]
      }
      set master [$gate getMaster]
      set name [$gate getName]
      set number 0
      dict for {band iterms} $members {
        if {$band == $keep} {
          continue
        }
        incr number
        set copy [odb::dbInst_create $block $master ${name}_band$number]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} {
            continue
          }
          [$copy findITerm $pin] connect [$iterm getNet]
        }
        set copy_net [odb::dbNet_create $block [$net getName]_band$number]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        set xs 0
        set ys 0
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $copy_net
          lassign [centre [$iterm getInst]] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
        }
        set count [llength $iterms]
        $copy setLocation [expr {round($xs / $count)}] [expr {round($ys / $count)}]
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr split
      utl::info FLW 993 [format "%s: flops over %.1f um, %d copies for %d bands" $name [expr {$span / double($dbu)}] \
        $number $bands]
    }
    if {$copies} {
      detailed_placement
    }
    utl::info FLW 994 "clock gates: $split split into $copies more copies"
  }
}

split_gates::run
