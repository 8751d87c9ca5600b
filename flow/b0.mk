# ===========================================================================
# b0.mk : B0 stepping ECO of the partitions and the top
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

B0_LEVELS := vlane vseq
ECO_DIR   := $(FLOW_DIR)/eco

# Repair targets. Transition is repaired to 5% under the 80 ps limit,
# because the rerouted nets are extracted only after the repair, and sign-off
# read the lane's worst data transition within 1 ps of the flow at A0. Hold
# is repaired to the B0 uncertainty at the endpoints that miss it, and no
# further: padding every endpoint that meets hold narrowly took 1,133 hold
# buffers on the lane, whose routes detoured untouched nets in the crowded
# rows and cost 90 ps of setup.
export B0_SLEW_MARGIN   ?= 5
export B0_HOLD_MARGIN   ?= 0
export B0_HOLD_ARGS     ?= $(LAYOUT_ECO_HOLD_ARGS)
export B0_ROUTED_REPAIR ?= $(LAYOUT_ECO_HOOK)

# ---------------------------------------------------------------------------
# ECO of one partition, on a copy of its routed A0 database
# ---------------------------------------------------------------------------

# The A0 database, parasitics and constraints are copied into the results of
# a work folder of B0's own (build/LEVEL_b0/LEVEL), so that A0 stays as make
# built it. The scripts of the stock flow and the project's own report and
# view scripts then run there as they do at A0, with the B0 constraints.
define B0_LEVEL_RULES
$(1)_B0_BUILD   = $(BUILD)/$(1)_b0
$(1)_B0_WORK    = $$($(1)_B0_BUILD)/$(1)/layout
$(1)_B0_RESULTS = $$($(1)_B0_WORK)/results/asap7/$(1)/base
$(1)_B0_SDC     = $(PROJECT_DIR)/constraints/$(1)_b0.sdc
$(1)_B0_FLOW    = cd $$($(1)_B0_WORK) && LAYOUT_SDC=$$($(1)_B0_SDC) BUILD=$$($(1)_B0_BUILD) $$(LAYOUT_PIN) \
  $$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$$($(1)_B0_WORK) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_FLOW_ARGS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(LAYOUT_FILL_CELLS)" SDC_FILE=$$($(1)_B0_SDC)

.PHONY: b0-start-$(1) b0-sizing-$(1) b0-$(1) b0-views-$(1)
b0-start-$(1): $$($(1)_B0_RESULTS)/a0_final.odb
b0-sizing-$(1): $$($(1)_B0_BUILD)/$(1)/reports/b0_sizing.txt
b0-$(1): $$($(1)_B0_BUILD)/$(1)/final.def
b0-views-$(1): $$($(1)_B0_BUILD)/$(1)/views/$(1).lef

$$($(1)_B0_RESULTS)/a0_final.odb: $(BUILD)/$(1)/final.def
	mkdir -p $$($(1)_B0_RESULTS)
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_B0_RESULTS)/a0_final.spef
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_B0_RESULTS)/a0_final.sdc
	cp $$($(1)_RESULTS)/6_final.odb $$@

$$($(1)_B0_BUILD)/$(1)/reports/b0_sizing.txt: $$($(1)_B0_RESULTS)/a0_final.odb $$($(1)_B0_SDC) $(ECO_DIR)/b0_sizing.tcl $(ECO_DIR)/b0_timing.tcl
	+$$($(1)_B0_FLOW) run RUN_SCRIPT=$(ECO_DIR)/b0_sizing.tcl RUN_LOG_NAME_STEM=b0_sizing

# Database and DEF, netlist and parasitics from the ECO, then the GDS and the
# final report of A0's own script. The DEF is copied last and marks the
# stage as done.
$$($(1)_B0_BUILD)/$(1)/final.def: $$($(1)_B0_RESULTS)/a0_final.odb $$($(1)_B0_SDC) $(ECO_DIR)/b0_repair.tcl $(ECO_DIR)/b0_timing.tcl $(FLOW_DIR)/scripts/top_cts_port_buffers.tcl \
    $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/common.mk $(FLOW_DIR)/scripts/final_report.tcl $(B0_ROUTED_REPAIR)
	rm -f $$($(1)_B0_RESULTS)/6_* $$($(1)_B0_BUILD)/$(1)/final.*
	+$$($(1)_B0_FLOW) run RUN_SCRIPT=$(ECO_DIR)/b0_repair.tcl RUN_LOG_NAME_STEM=b0_repair
	+$$($(1)_B0_FLOW) do-gds
	+$$($(1)_B0_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/final_report.tcl RUN_LOG_NAME_STEM=6_final_report
	cp $$($(1)_B0_RESULTS)/6_final.gds $$($(1)_B0_BUILD)/$(1)/final.gds
	cp $$($(1)_B0_RESULTS)/6_final.v $$($(1)_B0_BUILD)/$(1)/final.v
	cp $$($(1)_B0_RESULTS)/6_final.spef $$($(1)_B0_BUILD)/$(1)/final.spef
	cp $$($(1)_B0_RESULTS)/6_final.def $$($(1)_B0_BUILD)/$(1)/final.def

# Views of the B0 partition, one corner a session, with the pins of A0
$$($(1)_B0_BUILD)/$(1)/views/$(1).lef: $$($(1)_B0_BUILD)/$(1)/final.def $(FLOW_DIR)/scripts/abstract.tcl \
    $(FLOW_DIR)/scripts/edge_pins.py
	+$$(call write_views,$$($(1)_B0_FLOW),6_final,6_views)
endef

$(foreach level,$(B0_LEVELS),$(eval $(call B0_LEVEL_RULES,$(level))))

# ---------------------------------------------------------------------------
# ECO of the top, over the partitions' B0 views
# ---------------------------------------------------------------------------

# The top reads the partitions' B0 views and merges their B0 GDS. Its flow
# is given the views on the command line, where they take the place of A0's.
# The top is repaired to 15% under the transition limit, because sign-off
# reads its long M7 wires slower than the flow does: load_slew6827/A, 75.6 ps
# in the flow, came out at 85.4 ps.
B0_TOP_SLEW_MARGIN ?= 15
B0_TOP          = vector_unit
B0_TOP_BUILD    = $(BUILD)/$(B0_TOP)_b0
B0_TOP_WORK     = $(B0_TOP_BUILD)/$(B0_TOP)/layout
B0_TOP_RESULTS  = $(B0_TOP_WORK)/results/asap7/$(B0_TOP)/base
B0_TOP_SDC      = $(PROJECT_DIR)/constraints/$(B0_TOP)_b0.sdc
B0_TOP_VIEWS    = $(foreach level,$(B0_LEVELS),$($(level)_B0_BUILD)/$(level)/views)
B0_TOP_VIEW_LEF = $(foreach level,$(B0_LEVELS),$($(level)_B0_BUILD)/$(level)/views/$(level).lef)
B0_TOP_FLOW     = cd $(B0_TOP_WORK) && LAYOUT_SDC=$(B0_TOP_SDC) BUILD=$(B0_TOP_BUILD) \
  B0_SLEW_MARGIN=$(B0_TOP_SLEW_MARGIN) $(LAYOUT_PIN) \
  $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(B0_TOP)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(B0_TOP_WORK) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_FLOW_ARGS) \
  DONT_USE_CELLS="$(call routed_dont_use,$(B0_TOP))" FILL_CELLS="$(LAYOUT_FILL_CELLS)" SDC_FILE=$(B0_TOP_SDC) \
  VIEWS="$(B0_TOP_VIEWS)"

.PHONY: b0-start-$(B0_TOP) b0-sizing-$(B0_TOP) b0-$(B0_TOP)
b0-start-$(B0_TOP): $(B0_TOP_RESULTS)/a0_final.odb
b0-sizing-$(B0_TOP): $(B0_TOP_BUILD)/$(B0_TOP)/reports/b0_sizing.txt
b0-$(B0_TOP): $(B0_TOP_BUILD)/$(B0_TOP)/final.def

# The routed A0 top is read over the B0 views, and its wires that clash with
# them are removed, so that the ECO's detailed route draws them again.
$(B0_TOP_RESULTS)/a0_final.odb: $(BUILD)/$(B0_TOP)/final.def $(B0_TOP_VIEW_LEF) $(ECO_DIR)/b0_views.tcl
	mkdir -p $(B0_TOP_RESULTS)
	cp $($(B0_TOP)_RESULTS)/6_final.spef $(B0_TOP_RESULTS)/a0_final.spef
	cp $($(B0_TOP)_RESULTS)/6_final.sdc $(B0_TOP_RESULTS)/a0_final.sdc
	+$(B0_TOP_FLOW) run RUN_SCRIPT=$(ECO_DIR)/b0_views.tcl RUN_LOG_NAME_STEM=b0_views \
	  B0_A0_ODB=$($(B0_TOP)_RESULTS)/6_final.odb

$(B0_TOP_BUILD)/$(B0_TOP)/reports/b0_sizing.txt: $(B0_TOP_RESULTS)/a0_final.odb $(B0_TOP_SDC) $(ECO_DIR)/b0_sizing.tcl $(ECO_DIR)/b0_timing.tcl
	+$(B0_TOP_FLOW) run RUN_SCRIPT=$(ECO_DIR)/b0_sizing.tcl RUN_LOG_NAME_STEM=b0_sizing

$(B0_TOP_BUILD)/$(B0_TOP)/final.def: $(B0_TOP_RESULTS)/a0_final.odb $(B0_TOP_SDC) $(ECO_DIR)/b0_repair.tcl $(ECO_DIR)/b0_timing.tcl $(FLOW_DIR)/scripts/top_cts_port_buffers.tcl \
    $(FLOW_DIR)/$(B0_TOP)/config.mk $(FLOW_DIR)/common.mk $(FLOW_DIR)/scripts/final_report.tcl \
    $(FLOW_DIR)/scripts/top_final_report.tcl $(B0_ROUTED_REPAIR) \
    $(foreach level,$(B0_LEVELS),$($(level)_B0_BUILD)/$(level)/final.def)
	rm -f $(B0_TOP_RESULTS)/6_* $(B0_TOP_BUILD)/$(B0_TOP)/final.*
	+$(B0_TOP_FLOW) run RUN_SCRIPT=$(ECO_DIR)/b0_repair.tcl RUN_LOG_NAME_STEM=b0_repair
	+$(B0_TOP_FLOW) do-gds
	+$(B0_TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/final_report.tcl RUN_LOG_NAME_STEM=6_final_report
	cp $(B0_TOP_RESULTS)/6_final.gds $(B0_TOP_BUILD)/$(B0_TOP)/final.gds
	cp $(B0_TOP_RESULTS)/6_final.v $(B0_TOP_BUILD)/$(B0_TOP)/final.v
	cp $(B0_TOP_RESULTS)/6_final.spef $(B0_TOP_BUILD)/$(B0_TOP)/final.spef
	cp $(B0_TOP_RESULTS)/6_final.def $(B0_TOP_BUILD)/$(B0_TOP)/final.def

# ---------------------------------------------------------------------------
# Hand-off files of B0: constraints by mode at every level, the top's views
# ---------------------------------------------------------------------------

vector_unit_B0_BUILD = $(B0_TOP_BUILD)
vector_unit_B0_SDC   = $(B0_TOP_SDC)
vector_unit_B0_FLOW  = $(B0_TOP_FLOW)

define B0_HANDOFF_RULES
$$($(1)_B0_BUILD)/$(1)/sdc/shift.sdc: $$($(1)_B0_BUILD)/$(1)/final.def $$($(1)_B0_SDC) $(FLOW_DIR)/scripts/mode_sdc.tcl
	+$$(call write_mode_sdcs,$$($(1)_B0_FLOW),$$($(1)_B0_BUILD)/$(1)/sdc)
endef
$(foreach level,$(B0_LEVELS) $(B0_TOP),$(eval $(call B0_HANDOFF_RULES,$(level))))

$(B0_TOP_BUILD)/$(B0_TOP)/views/$(B0_TOP).lef: $(B0_TOP_BUILD)/$(B0_TOP)/final.def $(FLOW_DIR)/scripts/abstract.tcl \
    $(FLOW_DIR)/scripts/edge_pins.py
	+$(call write_views,$(B0_TOP_FLOW) TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS),6_final,6_views)

.PHONY: handoff-views-b0 handoff-views
handoff-views-b0: $(foreach level,$(B0_LEVELS),b0-views-$(level) $($(level)_B0_BUILD)/$(level)/sdc/shift.sdc) \
  $(B0_TOP_BUILD)/$(B0_TOP)/sdc/shift.sdc $(B0_TOP_BUILD)/$(B0_TOP)/views/$(B0_TOP).lef
handoff-views: handoff-views-a0 handoff-views-b0

.PHONY: b0-sizing b0 b0-top
b0-sizing: $(addprefix b0-sizing-,$(B0_LEVELS) $(B0_TOP))
b0: $(addprefix b0-views-,$(B0_LEVELS))
b0-top: b0 b0-$(B0_TOP)
