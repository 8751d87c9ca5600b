# ===========================================================================
# flow.mk : layout targets of each level
# ===========================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD       ?= $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow

include $(PROJECT_DIR)/tools/pnr.mk

LAYOUT_LEVELS  := vlane vseq vector_unit
# The runs on record used eight threads; their results are known to repeat
# only at the same count.
LAYOUT_THREADS ?= 8
LAYOUT_CPUS    ?=
LAYOUT_PIN      = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS))

# The platform's list of cells that repair may not use, with the flop that
# has no scan twin. It must be given on make's command line, because the
# platform sets it after the design's settings.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# After placement the top's repairs also take the kit's delay cells
# (HB1xp67 to HB4xp67), which give about twice a buffer's delay for the same
# area at the fast corner, and which the pattern *xp* bars along with the
# weak gates. Every other weak cell stays barred, and placement keeps the
# common list.
LAYOUT_ROUTED_DONT_USE_vector_unit = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# A level's own list for the stages after placement, else the common one
routed_dont_use = $(or $(LAYOUT_ROUTED_DONT_USE_$(1)),$(LAYOUT_DONT_USE))

# Filler cells of every threshold, given on the command line for the same
# reason. Decap cells are left out, because placed after detailed routing they
# can break the spacing to wires beside them.
LAYOUT_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

NETLIST_vlane       ?= $(BUILD)/vlane/synth.v
NETLIST_vseq        ?= $(BUILD)/vseq/synth.v
NETLIST_vector_unit ?= $(BUILD)/vector_unit/synth.v
SDC_vlane           ?= $(PROJECT_DIR)/constraints/vlane.sdc
SDC_vseq            ?= $(PROJECT_DIR)/constraints/vseq.sdc
SDC_vector_unit     ?= $(PROJECT_DIR)/constraints/vector_unit.sdc

# ---------------------------------------------------------------------------
# Outline: sizes from the synthesized netlists (run by hand, result committed)
# ---------------------------------------------------------------------------

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: outline
outline: $(NETLIST_vlane) $(NETLIST_vseq) $(NETLIST_vector_unit)
	python3 $(FLOW_DIR)/floorplan.py --lane $(NETLIST_vlane) --sequencer $(NETLIST_vseq) \
	  --top $(NETLIST_vector_unit) \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT_LEF)/fakeregfile_128x64.lef \
	  --make-out $(FLOW_DIR)/outline.mk --tcl-out $(FLOW_DIR)/scripts/outline.tcl

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

# Scripts of the stages after placement, which do not make placement stale
CTS_SCRIPTS        = $(wildcard $(addprefix $(FLOW_DIR)/scripts/,cts_*.tcl top_cts_*.tcl top_clock_*.tcl top_hold_*.tcl))
GRT_SCRIPTS        = $(wildcard $(FLOW_DIR)/scripts/fastroute_*.tcl)
ROUTE_SCRIPTS      = $(wildcard $(addprefix $(FLOW_DIR)/scripts/,macro_pin_access.tcl route_markers.tcl \
                       route_clock_slew.tcl)) $(PROJECT_DIR)/scripts/cut_spacing.py
FINAL_SCRIPTS      = $(wildcard $(addprefix $(FLOW_DIR)/scripts/,final_*.tcl top_final_report.tcl area_figures.tcl \
                       cts_figures.tcl top_clock_figures.tcl top_hold_classes.tcl))
POST_PLACE_SCRIPTS = $(sort $(CTS_SCRIPTS) $(GRT_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) \
                       $(addprefix $(FLOW_DIR)/scripts/,abstract.tcl report_timing.tcl picture.tcl))

# Scripts that only the other kind of level runs, which do not make a level's
# placement stale
TOP_ONLY_SCRIPTS       = $(addprefix $(FLOW_DIR)/scripts/,pdn_top.tcl top_place.tcl hold_crossings.tcl \
                           release_crossings.tcl power_sources.tcl top_port_buffers.tcl \
                           top_route_cuts.tcl)
PARTITION_ONLY_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,pdn_partition.tcl pre_place.tcl port_registers.tcl \
                           fastroute_lane.tcl)
OTHER_LEVEL_SCRIPTS_vlane       = $(TOP_ONLY_SCRIPTS)
OTHER_LEVEL_SCRIPTS_vseq        = $(TOP_ONLY_SCRIPTS)
OTHER_LEVEL_SCRIPTS_vector_unit = $(PARTITION_ONLY_SCRIPTS)

# A level's abstract and its timing views, one corner a session, since with
# several corners loaded the fast view takes the slow clock-to-output: $(1) is
# the level's flow command, $(2) the stage and $(3) the stem of the logs.
write_views = for corner in fast slow typical; do \
  $(1) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=$(3)_$$corner \
  LAYOUT_STAGE=$(2) LAYOUT_CORNER=$$corner || exit 1; done

# Constraints of each mode, written whole from a routed level for the
# hand-off: $(call write_mode_sdcs,FLOW,FOLDER)
write_mode_sdcs = for mode in func shift; do \
  $(1) run RUN_SCRIPT=$(FLOW_DIR)/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=6_sdc_$$mode \
  LAYOUT_MODE=$$mode HANDOFF_SDC=$(2)/$$mode.sdc || exit 1; done

# The top's views are written for the hand-off only. Its typical corner
# takes the partitions' typical views, which its flow does not read.
TOP_TYPICAL_LIBS = '$$(TC_NLDM_LIB_FILES) $$(foreach view,$$(VIEWS),$$(wildcard $$(view)/*_typical.lib))'

# The netlist and constraints are copied into the stock flow's results as if
# it had synthesized them. Parameters on instances of the hardened partitions
# are dropped, because the layout tool's netlist reader refuses them. A new
# copy removes the first database, so that the stock flow redoes every later
# stage; make is told (-o) to take the copies as they are. The stock flow
# runs its stages one at a time (-j 1) whatever -j this make was given:
# under a parallel make its placement stage raced its floorplan stage for
# the floorplan's constraints file and stopped.
define LAYOUT_LEVEL_RULES
$(1)_WORK    = $(BUILD)/$(1)/layout
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_FLOW    = cd $$($(1)_WORK) && LAYOUT_SDC=$$(SDC_$(1)) BUILD=$(BUILD) $$(LAYOUT_PIN) \
  $$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$$($(1)_WORK) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_FLOW_ARGS) \
  $(LAYOUT_FLOW_ARGS_$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(LAYOUT_FILL_CELLS)" \
  SDC_FILE=$$(SDC_$(1)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: netlist-$(1) floorplan-$(1) place-$(1) abstract-$(1) report-$(1)
netlist-$(1):
	mkdir -p $$($(1)_RESULTS)
	@if [ ! -f $$($(1)_RESULTS)/1_2_yosys.v ] || [ $$(NETLIST_$(1)) -nt $$($(1)_RESULTS)/1_2_yosys.v ] || \
	    ! cmp -s $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc; then \
	  echo "new netlist or constraints for $(1)"; \
	  sed -E 's/^( *[A-Za-z_][A-Za-z0-9_]*) #\(.*\) +([^ ]+) +\($$$$/\1 \2 (/' $$(NETLIST_$(1)) \
	    > $$($(1)_RESULTS)/1_2_yosys.v; \
	  cp $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	  rm -f $$($(1)_RESULTS)/1_synth.odb; \
	fi

LAYOUT_INPUTS_$(1) = $$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/outline.mk \
  $(wildcard $(FLOW_DIR)/$(1)/*.tcl) \
  $(filter-out $(POST_PLACE_SCRIPTS) $(OTHER_LEVEL_SCRIPTS_$(1)),$(wildcard $(FLOW_DIR)/scripts/*.tcl))

floorplan-$(1): netlist-$(1)
	+$$($(1)_FLOW) floorplan

place-$(1): $$($(1)_RESULTS)/3_place.odb

$$($(1)_RESULTS)/3_place.odb: $$(LAYOUT_INPUTS_$(1))
	+$$(MAKE) -f $(FLOW_DIR)/flow.mk netlist-$(1)
	+$$($(1)_FLOW) place
	+$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def LAYOUT_STAGE=3_place

report-$(1): $$($(1)_RESULTS)/3_place.odb
	+$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_report LAYOUT_STAGE=3_place
	grep -h "^Total " $$($(1)_WORK)/logs/asap7/$(1)/base/3_report.log | tail -1 | \
	  awk '{print "route_overflow", $$$$NF}' >> $(BUILD)/$(1)/reports/3_place_summary.txt
	+$$($(1)_FLOW) $(PICTURE_FLOW_ARGS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  LAYOUT_STAGE=3_place

abstract-$(1): $(BUILD)/$(1)/views/placed/$(1).lef

$(BUILD)/$(1)/views/placed/$(1).lef: $$($(1)_RESULTS)/3_place.odb
	+$$(call write_views,$$($(1)_FLOW),3_place,abstract)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL_RULES,$(level))))


# ---------------------------------------------------------------------------
# Stages after placement
# ---------------------------------------------------------------------------

# Each stage starts from the database that the stage before it saved. It is
# redone when that database changes, or when the content of its settings and
# scripts or the tool settings on the command line change. A stamp holds
# their checksums and is rewritten only when these differ.
layout_stage_args = $(LAYOUT_FLOW_ARGS)$(if $(LAYOUT_FLOW_ARGS_$(1)), $(LAYOUT_FLOW_ARGS_$(1))) \
  $(call routed_dont_use,$(1)) $(LAYOUT_FILL_CELLS)

define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(call layout_stage_args,$(2))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: stamp-check
stamp-check:

define ROUTED_LEVEL_RULES
$(1)_STAMPS   = $(BUILD)/$(1)/stamps
$(1)_SETTINGS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk
$(1)_ROUTED_FLOW = $$($(1)_FLOW) DONT_USE_CELLS="$(call routed_dont_use,$(1))"

$$($(1)_STAMPS)/cts.sha: stamp-check
	$$(call content_stamp,$$($(1)_SETTINGS) $$(SDC_$(1)) $(CTS_SCRIPTS),$(1))
$$($(1)_STAMPS)/grt.sha: stamp-check
	$$(call content_stamp,$$($(1)_SETTINGS) $(GRT_SCRIPTS),$(1))
$$($(1)_STAMPS)/route.sha: stamp-check
	$$(call content_stamp,$$($(1)_SETTINGS) $(LAYOUT_HOOKS) $(ROUTE_SCRIPTS),$(1))
$$($(1)_STAMPS)/final.sha: stamp-check
	$$(call content_stamp,$$($(1)_SETTINGS) $$(SDC_$(1)) $(FINAL_SCRIPTS),$(1))

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $(BUILD)/$(1)/final.def

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/cts.sha
	rm -f $$($(1)_RESULTS)/4_*
	+$$($(1)_ROUTED_FLOW) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/grt.sha
	rm -f $$($(1)_RESULTS)/5_*
	+$$($(1)_ROUTED_FLOW) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_STAMPS)/route.sha
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.*
	+$$($(1)_ROUTED_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, GDS, parasitics and report. The kit has one set of
# extraction rules, so one SPEF serves every corner. The DEF is copied last
# and marks the stage as done.
$(BUILD)/$(1)/final.def: $$($(1)_RESULTS)/5_route.odb $$($(1)_STAMPS)/final.sha
	rm -f $$($(1)_RESULTS)/6_* $(BUILD)/$(1)/final.*
	+$$($(1)_ROUTED_FLOW) do-finish
	+$$($(1)_ROUTED_FLOW) do-gds
	+$$($(1)_ROUTED_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/final_report.tcl RUN_LOG_NAME_STEM=6_final_report
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/final.gds
	cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.spef $(BUILD)/$(1)/final.spef
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final.def
endef

# Views of a routed partition, one corner a session
define ROUTED_VIEW_RULES
$$($(1)_STAMPS)/views.sha: stamp-check
	$$(call content_stamp,$(FLOW_DIR)/$(1)/config.mk $$(SDC_$(1)) $(FLOW_DIR)/scripts/abstract.tcl \
	  $(FLOW_DIR)/scripts/edge_pins.py,$(1))

.PHONY: views-$(1)
views-$(1): $$($(1)_STAMPS)/views.done

$$($(1)_STAMPS)/views.done: $(BUILD)/$(1)/final.def $$($(1)_STAMPS)/views.sha
	+$$(call write_views,$$($(1)_FLOW),6_final,6_views)
	touch $$@
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call ROUTED_LEVEL_RULES,$(level))))
$(foreach level,vlane vseq,$(eval $(call ROUTED_VIEW_RULES,$(level))))

# Hand-off files of each routed level: its constraints by mode, and for the
# top its views as a block (the partitions' views are written above).
define HANDOFF_LEVEL_RULES
.PHONY: handoff-views-$(1)
handoff-views-$(1): $(BUILD)/$(1)/sdc/shift.sdc
$(BUILD)/$(1)/sdc/shift.sdc: $(BUILD)/$(1)/final.def $$(SDC_$(1)) $(FLOW_DIR)/scripts/mode_sdc.tcl
	+$$(call write_mode_sdcs,$$($(1)_FLOW),$(BUILD)/$(1)/sdc)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call HANDOFF_LEVEL_RULES,$(level))))

handoff-views-vlane: views-vlane
handoff-views-vseq: views-vseq
handoff-views-vector_unit: $(BUILD)/vector_unit/views/vector_unit.lef
$(BUILD)/vector_unit/views/vector_unit.lef: $(BUILD)/vector_unit/final.def $(FLOW_DIR)/scripts/abstract.tcl \
    $(FLOW_DIR)/scripts/edge_pins.py
	+$(call write_views,$(vector_unit_FLOW) TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS),6_final,6_views)

.PHONY: handoff-views-a0
handoff-views-a0: $(addprefix handoff-views-,$(LAYOUT_LEVELS))

# The top places the partitions as hardened blocks from the views of the
# routed partitions, balances its tree against the latency that they give,
# and merges their GDS into its own. A new view of a partition redoes the top
# from its floorplan, so that every make, whatever it starts from, builds the
# same top. (The views of a placed partition, abstract-LEVEL, go to a folder
# of their own and feed no stage.)
ROUTED_PARTITION_VIEWS = $(vlane_STAMPS)/views.done $(vseq_STAMPS)/views.done
floorplan-vector_unit: $(ROUTED_PARTITION_VIEWS)
$(vector_unit_RESULTS)/3_place.odb: $(ROUTED_PARTITION_VIEWS)
$(vector_unit_RESULTS)/4_cts.odb: $(ROUTED_PARTITION_VIEWS)

.PHONY: layout-route layout-final
layout-route: $(addprefix route-,$(LAYOUT_LEVELS))
layout-final: $(addprefix views-,vlane vseq) final-vector_unit

# ---------------------------------------------------------------------------
# Checks of the placed levels
# ---------------------------------------------------------------------------

CHECK_KIT_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64,--lef $(KIT_LEF)/$(lef).lef)
CHECK_VIEW_LEFS = --lef $(BUILD)/vlane/views/vlane.lef --lef $(BUILD)/vseq/views/vseq.lef
CHECK_FLOORPLAN = python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(CHECK_KIT_LEFS)

.PHONY: $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) check-floorplan-case
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: report-%
	$(CHECK_FLOORPLAN) $(CHECK_VIEW_LEFS) --def $(BUILD)/$*/3_place.def --config $(FLOW_DIR)/$*/config.mk

# The check must refuse a faulty floorplan.
check-floorplan-case:
	@mkdir -p $(BUILD)/pnr
	python3 $(PROJECT_DIR)/tests/cases/floorplan_bad_lane.py $(BUILD)/pnr/floorplan_bad_lane.def
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/pnr/floorplan_bad_lane.def \
	    --config $(FLOW_DIR)/vlane/config.mk > $(BUILD)/pnr/floorplan_bad_lane.log; then \
	  echo "floorplan check passed a faulty floorplan"; exit 1; \
	fi
	grep -q "^FAIL macro orientation" $(BUILD)/pnr/floorplan_bad_lane.log
	grep -q "^FAIL pin side load" $(BUILD)/pnr/floorplan_bad_lane.log
	grep -q "^FAIL scan swap" $(BUILD)/pnr/floorplan_bad_lane.log
	@echo "floorplan check refused the faulty floorplan"

# Constraints and taps of each placed level
.PHONY: $(addprefix early-placed-,$(LAYOUT_LEVELS))
$(addprefix early-placed-,$(LAYOUT_LEVELS)): early-placed-%: report-%
	signoff run $(PROJECT_DIR)/signoff/$*.toml --early $(BUILD)/$*/3_place.def

# Bump feed points on the top's grid, written into the top's sign-off
# settings. The file is committed, so a change to the grid or the bumps needs
# this target once.
.PHONY: power-sources
power-sources: $(vector_unit_RESULTS)/3_place.odb
	+$(vector_unit_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  LAYOUT_STAGE=3_place POWER_SOURCES=$(PROJECT_DIR)/signoff/vector_unit.sources.toml

.PHONY: layout-place
layout-place: report-vlane report-vseq report-vector_unit

LAYOUT_CI += layout-place layout-final $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) check-floorplan-case \
  $(addprefix early-placed-,$(LAYOUT_LEVELS))

# Small picture of a level's final database
.PHONY: $(addprefix picture-,$(LAYOUT_LEVELS))
$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%: $(BUILD)/%/final.def
	+$($*_FLOW) $(PICTURE_FLOW_ARGS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  LAYOUT_STAGE=final
