# ===========================================================================
# config.mk : lane partition layout settings
# ===========================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vlane
export DESIGN_NICKNAME = vlane
export LAYOUT_LEVEL    = lane

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
# Typical corner, for the timing view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)

MACRO_LIB                = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(MACRO_LIB)
export GDS_ALLOW_EMPTY   = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export DIE_AREA              = $(VLANE_DIE_AREA)
export CORE_AREA             = $(VLANE_CORE_AREA)
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
# Rows are cut around the macros, so the placer adds no halo of its own,
# which would also close the pin-side gaps to cells.
export MACRO_PLACE_HALO      = 0 0
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_TAPCELL_TCL      = $(FLOW_DIR)/scripts/keepouts.tcl
export PDN_TCL               = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/pins.tcl

# ---------------------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------------------

export SCAN_CHAINS                   = clk:0-7
export SCAN_SYNC_FIRST               = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/pre_place.tcl
export LAYOUT_PORT_REGISTERS         = st_data* st_valid
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scripts/release_keepouts.tcl

# The lane's horizontal layers are its limit: the placer spreads at a lower
# density and swells cells where global routes come within 85% of capacity.
export PLACE_DENSITY_LB_ADDON        = 0.10
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.85
export TNS_END_PERCENT               = 100

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Placement is judged with the platform's capacities; routing takes the
# lane's own, and goes on to detailed routing where some gcells stay over,
# because the detailed router has room on M4 to M6 that the estimate holds
# back.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/scripts/fastroute_lane.tcl
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                                       -allow_congestion

# Detailed routing starts with the plain macros on the M5 track phase, and
# may spend up to 40 minutes on new starts while they gain.
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/scripts/macro_pin_access.tcl
export DETAILED_ROUTE_ARGS           = -verbose 1 -drc_report_iter_step 5 -droute_time_limit 2400

# ---------------------------------------------------------------------------
# Stages redone when a hook or the outline changes
# ---------------------------------------------------------------------------

STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/outline.mk $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG)
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/scripts/outline.tcl
$(STAGE_DIR)/2_3_floorplan_tapcell.odb: $(POST_TAPCELL_TCL)
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(FLOW_DIR)/scripts/outline.tcl $(FLOW_DIR)/vlane/pin_map.tcl
$(STAGE_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scripts/port_registers.tcl
include $(FLOW_DIR)/common.mk
