# ===========================================================================
# b0_repair.tcl : B0 transition and hold ECO on routed A0
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/cts_figures.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/a0_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BUILD)/$::env(DESIGN_NAME)/reports
file mkdir $out

# ---------------------------------------------------------------------------
# Timing on the A0 parasitics, with the B0 constraints
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco/b0_timing.tcl

proc timing_lines {stage corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [list ${stage}_setup_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]]
    lappend lines [list ${stage}_hold_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]]
  }
  lappend lines [list ${stage}_slew_violations [sta::max_slew_violation_count]]
  return $lines
}
set lines [timing_lines a0 $corners]

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------

# The clock tree (every cell that drives a clock net, and the nets) and the
# macros are kept out of the repairs.
set frozen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr frozen
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
    incr frozen
  }
}
utl::info FLW 965 "$frozen clock tree cells and macros kept out of the repairs"

# A0 keeps the buffer alone on each of the top's signal ports from the
# repairs after its tree, so that none is removed. The ECO removes no buffer,
# and these may be sized here for B0's transition limit.
source $::env(FLOW_DIR)/scripts/top_cts_port_buffers.tcl
set port_buffers 0
dict for {port inst} [port_net_cells $block] {
  if {![[$inst getMaster] isBlock] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr port_buffers
  }
}
utl::info FLW 968 "$port_buffers port buffers open to sizing"

# Every cell of A0 as it stands, fillers and taps aside
array set start {}
set start_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    incr start_cells
  }
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------

remove_fillers
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

repair_design -slew_margin $::env(B0_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) {*}$::env(B0_HOLD_ARGS)

# ---------------------------------------------------------------------------
# New and resized cells placed, every other cell locked
# ---------------------------------------------------------------------------

set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [lindex $start($name) 0] eq [[$inst getMaster] getName]} {
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

global_route -end_incremental

# ---------------------------------------------------------------------------
# Wires of every net whose pins changed or moved
# ---------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && $start($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 966 "[dict size $touched] nets touched, $destroyed wires removed for routing"

# ---------------------------------------------------------------------------
# Detailed routing, antennas, fill
# ---------------------------------------------------------------------------

if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set ::b0_route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  set ::b0_route_args {-verbose 1}
}
lappend ::b0_route_args -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt
detailed_route {*}$::b0_route_args

# Rerouted nets can break the antenna rules again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$::b0_route_args
  incr rounds
}

# Repair on the extracted wires, with the layout tool's own command
if {[env_var_exists_and_non_empty B0_ROUTED_REPAIR]} {
  source $::env(B0_ROUTED_REPAIR)
}
if {![design_is_routed]} {
  error "B0: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------------------
# Database and DEF, then netlist and parasitics
# ---------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
exec cp $::env(RESULTS_DIR)/a0_final.sdc $::env(RESULTS_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# ---------------------------------------------------------------------------
# Changes against A0
# ---------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set hold_added 0
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  dict set found $name 1
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![info exists start($name)]} {
    incr added
    if {[regexp {^hold} $name]} {
      incr hold_added
    }
    continue
  }
  lassign $start($name) was x y orient
  if {$was ne [$master getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
foreach name [array names start] {
  if {![dict exists $found $name]} {
    incr removed
  }
}
lappend lines [list cells_start $start_cells] [list cells_added $added] [list hold_cells_added $hold_added] \
  [list cells_resized $resized] [list cells_moved $moved] [list cells_removed $removed] \
  [list nets_rerouted [dict size $touched]]

foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
lappend lines {*}[timing_lines b0 $corners]
write_figures $out/b0_eco.txt $lines
