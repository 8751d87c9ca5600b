# ===========================================================================
# config.mk : sequencer partition layout settings
# ===========================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vseq
export DESIGN_NICKNAME = vseq
export LAYOUT_LEVEL    = sequencer

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
# Typical corner, for the timing view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export DIE_AREA              = $(VSEQ_DIE_AREA)
export CORE_AREA             = $(VSEQ_CORE_AREA)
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

export SCAN_CHAINS                   = clk:0-3
export SCAN_SYNC_FIRST               = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scripts/release_keepouts.tcl
export TNS_END_PERCENT               = 100

# ---------------------------------------------------------------------------
# Stages redone when a hook or the outline changes
# ---------------------------------------------------------------------------

STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/outline.mk $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG)
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/scripts/outline.tcl
$(STAGE_DIR)/2_3_floorplan_tapcell.odb: $(POST_TAPCELL_TCL)
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(FLOW_DIR)/scripts/outline.tcl
$(STAGE_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing, shared by every level
# ---------------------------------------------------------------------------

include $(FLOW_DIR)/common.mk
