# ===========================================================================
# config.mk : top level layout settings
# ===========================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk

# ---------------------------------------------------------------------------
# Design, kit and the partitions' views
# ---------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vector_unit
export DESIGN_NICKNAME = vector_unit
export LAYOUT_LEVEL    = top

VIEWS                  = $(BUILD)/vlane/views $(BUILD)/vseq/views
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach view,$(VIEWS),$(wildcard $(view)/*_slow.lib))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach view,$(VIEWS),$(wildcard $(view)/*_fast.lib))

export ADDITIONAL_LEFS = $(foreach view,$(VIEWS),$(wildcard $(view)/*.lef))
export ADDITIONAL_LIBS = $(foreach view,$(VIEWS),$(wildcard $(view)/*_slow.lib))

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export DIE_AREA              = $(VECTOR_UNIT_DIE_AREA)
export CORE_AREA             = $(VECTOR_UNIT_CORE_AREA)
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export MACRO_PLACE_HALO      = 1.08 1.08
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_TAPCELL_TCL      = $(FLOW_DIR)/scripts/keepouts.tcl
export PDN_TCL               = $(FLOW_DIR)/scripts/pdn_top.tcl

# ---------------------------------------------------------------------------
# Pins and layers: M7 crosses the partitions, M8 and M9 carry power only
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/pins.tcl

# ---------------------------------------------------------------------------
# Placement and scan: the reg_clk flops have a chain of their own
# ---------------------------------------------------------------------------

export SCAN_CHAINS                   = clk:36-38 reg_clk:39-39
export SCAN_SYNC_FIRST               = *first_stage*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/top_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/hold_crossings.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scripts/top_port_buffers.tcl
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/scripts/release_crossings.tcl
export TNS_END_PERCENT               = 100

# Nets that the router leaves with a marker against a partition's edge band
# are routed again under keep-outs after the routed repair
export ROUTE_MARKERS_TCL             = $(FLOW_DIR)/scripts/top_route_cuts.tcl

# ---------------------------------------------------------------------------
# Clock tree: balanced against the partitions' routed views
# ---------------------------------------------------------------------------

# The views are checked for a clock tree path before the tree is built.
# After it, ports wired straight to a partition get a buffer, the partitions'
# clock pins are aimed against the top flops, and the scan ports get
# hold repair. The latency of the top flops that exchange data with each
# partition is reported against its registers after the tree and at the end.
#
# The clock plan (floorplan document, clocking section) clocks the west
# registers early and the east registers a little early against the mean of
# the top flops, with the partitions later. The tree builder builds these
# latencies (ps at the slow corner) as skew and reaches about two thirds of
# them, which the figures after the tree and at the end report.
export TOP_CLOCK_SKEW_WEST      = -90
export TOP_CLOCK_SKEW_EAST      = -20
export TOP_CLOCK_AIM_PARTITIONS = 25

# The remaining hold is repaired at the ends that miss it, to 8 ps: B0's
# extra 5 ps of uncertainty, and 3 ps for sign-off, whose timing of the top
# read hold 2.0 ps below the flow's (+3.0 against +5.0 ps in a trial), and
# for flat timing, which read the west registers into lane 1 0.5 ps below it.
export LAYOUT_HOLD_MARGIN       = 8

# Timed flat, the levels take their port budgets from the mean of every
# register, the lanes' included, which lie about 30 ps after the top flops
# in this plan. The load enable into the west clock gates then read 22 ps
# less setup than in the top's own timing (-4.0 ps against +17.9 ps in a
# trial), so the top's repairs keep 25 ps of setup in hand.
export SETUP_SLACK_MARGIN       = 25

export PRE_CTS_TCL           = $(FLOW_DIR)/scripts/top_cts_prepare.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/scripts/top_cts_repair.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl

# ---------------------------------------------------------------------------
# Stages redone when a hook or the outline changes
# ---------------------------------------------------------------------------

STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/outline.mk $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG) $(ADDITIONAL_LEFS)
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/scripts/outline.tcl
$(STAGE_DIR)/2_3_floorplan_tapcell.odb: $(POST_TAPCELL_TCL)
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(FLOW_DIR)/scripts/outline.tcl
$(STAGE_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)
include $(FLOW_DIR)/common.mk
