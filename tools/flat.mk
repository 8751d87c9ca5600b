# ===========================================================================
# flat.mk : flat timing of the levels and the cross-level checks
# ===========================================================================

FLAT_PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD          ?= $(FLAT_PROJECT)/build
FLOW_HOME      ?= /opt/orfs/flow

# The layout tool times the joined netlists in well under a minute, where
# OpenSTA's sta takes several.
FLAT_TIMER     ?= /usr/local/bin/laypnr
FLAT_THREADS   ?= 4
FLAT_CPUS      ?=
FLAT_RUN        = $(if $(FLAT_CPUS),taskset -c $(FLAT_CPUS)) $(FLAT_TIMER) -threads $(FLAT_THREADS) -exit

# FLAT_REVISION = b0 times the B0 ECO's netlists (build/LEVEL_b0/LEVEL) on
# their extracted parasitics, with the B0 constraints and views, and judges
# them against the B0 targets, in folders of their own.
FLAT_REVISION  ?= a0
ifeq ($(FLAT_REVISION),b0)
FLAT_DIR           ?= $(BUILD)/checks_b0/flat
FLAT_SDC           ?= $(FLAT_PROJECT)/constraints/vector_unit_b0.sdc
FLAT_STAGE         ?= final
FLAT_PARASITICS    ?= extracted
FLAT_VIEW_LEFS     ?= $(BUILD)/vlane_b0/vlane/views/vlane.lef $(BUILD)/vseq_b0/vseq/views/vseq.lef
FLAT_LEVELS_OUT    ?= $(BUILD)/checks_b0/levels.txt
FLAT_CHECK_OPTIONS ?= --revision b0
FLAT_OFFSETS       ?= $(FLAT_PROJECT)/signoff/vector_unit_b0.toml
define FLAT_B0_FILES
FLAT_NETLIST_$(1)        ?= $(BUILD)/$(1)_b0/$(1)/final.v
FLAT_DEF_$(1)            ?= $(BUILD)/$(1)_b0/$(1)/final.def
FLAT_EXTRACTED_$(1)_slow ?= $(BUILD)/$(1)_b0/$(1)/final.spef
FLAT_EXTRACTED_$(1)_fast ?= $(BUILD)/$(1)_b0/$(1)/final.spef
endef
$(foreach level,vector_unit vseq vlane,$(eval $(call FLAT_B0_FILES,$(level))))
endif

FLAT_DIR       ?= $(BUILD)/checks/flat
FLAT_TOP       := vector_unit
FLAT_PARTITIONS := vseq vlane
FLAT_LEVELS    := $(FLAT_TOP) $(FLAT_PARTITIONS)
FLAT_CORNERS   := slow fast
FLAT_MODES     := func shift
FLAT_SDC       ?= $(FLAT_PROJECT)/constraints/vector_unit.sdc
FLAT_PENDING   ?= $(FLAT_PROJECT)/signoff/pending
# Registers of the top that its sign-off settings list as clocked apart for
# pin timing are not held to the mean arrival
FLAT_OFFSETS   ?= $(FLAT_PROJECT)/signoff/vector_unit.toml

# ---------------------------------------------------------------------------
# Netlists and parasitics of each level
# ---------------------------------------------------------------------------

# The routed stage once every level has one, else the placed stage. A level's
# extracted parasitics are used where they are not older than its netlist;
# otherwise they are estimated from its placement (FLAT_PARASITICS = auto).
# FLAT_PARASITICS = estimated or none forces either choice, and extracted
# takes the extracted files only, failing where one is missing.
FLAT_FINAL      = $(wildcard $(foreach level,$(FLAT_LEVELS),$(BUILD)/$(level)/final.v))
FLAT_STAGE     ?= $(if $(filter $(words $(FLAT_LEVELS)),$(words $(FLAT_FINAL))),final,3_place)
FLAT_PARASITICS ?= auto

# Clocks are ideal until the netlists hold a clock tree.
FLAT_CLOCKS    ?= $(if $(filter 1_% 2_% 3_%,$(FLAT_STAGE)),ideal,propagated)

define FLAT_LEVEL_FILES
FLAT_NETLIST_$(1)        ?= $(BUILD)/$(1)/$(FLAT_STAGE).v
FLAT_DEF_$(1)            ?= $(BUILD)/$(1)/$(FLAT_STAGE).def
FLAT_START_DEF_$(1)      ?= $(BUILD)/$(1)/3_place.def
FLAT_ESTIMATED_$(1)      ?= $(FLAT_DIR)/$(1)_estimated.spef
FLAT_EXTRACTED_$(1)_slow ?= $(BUILD)/$(1)/final.spef
FLAT_EXTRACTED_$(1)_fast ?= $(BUILD)/$(1)/final.spef
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call FLAT_LEVEL_FILES,$(level))))

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

FLAT_KIT        = $(FLOW_HOME)/platforms/asap7
FLAT_LIB_DIR    = $(FLAT_KIT)/lib/NLDM
FLAT_REGFILE    = $(FLAT_LIB_DIR)/fakeregfile_128x64.lib
flat_liberty    = $(foreach vt,RVT LVT SLVT, \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                  $(FLAT_REGFILE)
FLAT_LIBERTY_slow = $(call flat_liberty,SS)
FLAT_LIBERTY_fast = $(call flat_liberty,FF)

FLAT_VIEW_LEFS ?= $(BUILD)/vlane/views/vlane.lef $(BUILD)/vseq/views/vseq.lef
FLAT_KIT_LEFS   = $(FLAT_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(FLAT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FLAT_KIT)/lef/fakeregfile_128x64.lef
FLAT_LAYER_RC   = $(FLAT_KIT)/setRC.tcl

# The top's placement holds the partitions as blocks.
FLAT_LEFS_$(FLAT_TOP) = $(FLAT_VIEW_LEFS)

# ---------------------------------------------------------------------------
# Estimated parasitics, from each level's placement
# ---------------------------------------------------------------------------

define FLAT_ESTIMATE_RULE
$$(FLAT_ESTIMATED_$(1)): $$(FLAT_DEF_$(1)) $(FLAT_PROJECT)/scripts/placed_parasitics.tcl
	@mkdir -p $$(@D)
	@echo "estimated parasitics of $(1)"
	@FLAT_LIBERTY="$$(FLAT_LIBERTY_slow)" FLAT_LEFS="$$(FLAT_KIT_LEFS) $$(FLAT_LEFS_$(1))" \
	  FLAT_DEF=$$(FLAT_DEF_$(1)) FLAT_LAYER_RC=$$(FLAT_LAYER_RC) FLAT_SPEF_OUT=$$@.part \
	  $$(FLAT_RUN) $(FLAT_PROJECT)/scripts/placed_parasitics.tcl > $$(FLAT_DIR)/$(1)_estimated.log 2>&1 \
	  || (tail -20 $$(FLAT_DIR)/$(1)_estimated.log; exit 1)
	mv $$@.part $$@
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call FLAT_ESTIMATE_RULE,$(level))))

FLAT_ESTIMATES = $(if $(filter none extracted,$(FLAT_PARASITICS)),,$(foreach level,$(FLAT_LEVELS),$(FLAT_ESTIMATED_$(level))))

# ---------------------------------------------------------------------------
# One session a corner and mode
# ---------------------------------------------------------------------------

# $(call flat_session,CORNER,MODE,OUTPUT FOLDER,CONSTRAINTS)
define flat_session
	@mkdir -p $(3)
	@echo "flat timing, $(1) corner, $(2) mode"
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_SDC="$(4)" \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	  $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) \
	    FLAT_ESTIMATED_$(level)=$(FLAT_ESTIMATED_$(level)) FLAT_EXTRACTED_$(level)=$(FLAT_EXTRACTED_$(level)_$(1))) \
	  $(FLAT_RUN) $(FLAT_PROJECT)/scripts/flat_timing.tcl > $(3)/timer.log 2>&1 \
	  || (tail -20 $(3)/timer.log; exit 1)
endef

FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-session-$(corner)-$(mode)))

.PHONY: flat-parasitics flat-sessions $(FLAT_SESSIONS)
flat-parasitics: $(FLAT_ESTIMATES)

flat-sessions: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-session-%: $(FLAT_ESTIMATES) $(foreach level,$(FLAT_LEVELS),$(FLAT_NETLIST_$(level)))
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_DIR)/$(subst -,_,$*),$(FLAT_SDC))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# FLAT_CHECK_OPTIONS passes a revision's own targets and pending keys
FLAT_CHECK_OPTIONS ?=
FLAT_LEVELS_OUT    ?= $(BUILD)/checks/levels.txt
FLAT_CHECK = python3 $(FLAT_PROJECT)/scripts/check_levels.py

.PHONY: flat-timing flat-timing-case check-levels check-levels-case

# Setup and hold of the joined levels, every corner and mode
flat-timing: flat-sessions
	$(FLAT_CHECK) $(FLAT_CHECK_OPTIONS) timing --pending $(FLAT_PENDING) --out $(FLAT_DIR)/timing.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode)/summary.txt))

# The check must refuse clocks whose uncertainty leaves no room for any path.
flat-timing-case: $(FLAT_ESTIMATES)
	$(call flat_session,slow,func,$(FLAT_DIR)/case,$(FLAT_SDC) $(FLAT_PROJECT)/tests/cases/flat_tight_clock.sdc)
	@if $(FLAT_CHECK) timing --pending /dev/null $(FLAT_DIR)/case/summary.txt > $(FLAT_DIR)/case/check.log; then \
	  cat $(FLAT_DIR)/case/check.log; echo "flat timing check passed clocks that no path meets"; exit 1; \
	fi
	grep -q "^FAIL flat setup" $(FLAT_DIR)/case/check.log
	grep -q "^FAIL flat hold" $(FLAT_DIR)/case/check.log
	@echo "flat timing check refused the faulty clocks"

# Utilization, channels, port register skew, SLVT share and transitions
CHECK_LEVELS_INPUTS = $(foreach lef,$(FLAT_KIT_LEFS) $(FLAT_VIEW_LEFS),--lef $(lef)) \
  $(foreach level,$(FLAT_LEVELS),--def $(level)=$(FLAT_DEF_$(level))) \
  $(foreach level,$(FLAT_PARTITIONS),--start-def $(level)=$(FLAT_START_DEF_$(level)))

check-levels: flat-session-slow-func flat-session-fast-func
	$(FLAT_CHECK) $(FLAT_CHECK_OPTIONS) levels --pending $(FLAT_PENDING) --out $(FLAT_LEVELS_OUT) \
	  $(CHECK_LEVELS_INPUTS) --flat slow=$(FLAT_DIR)/slow_func --flat fast=$(FLAT_DIR)/fast_func \
	  --offsets $(FLAT_OFFSETS)

# The check must refuse a design that misses every figure.
FLAT_CASE_DIR = $(BUILD)/checks/levels_case
check-levels-case:
	@mkdir -p $(FLAT_CASE_DIR)
	python3 $(FLAT_PROJECT)/tests/cases/levels_bad.py $(FLAT_CASE_DIR)
	@if $(FLAT_CHECK) levels --pending /dev/null --out $(FLAT_CASE_DIR)/levels.txt \
	    --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FLAT_CASE_DIR)/partitions.lef \
	    $(foreach level,$(FLAT_LEVELS),--def $(level)=$(FLAT_CASE_DIR)/$(level).def) \
	    $(foreach level,$(FLAT_PARTITIONS),--start-def $(level)=$(FLAT_CASE_DIR)/$(level).def) \
	    --flat slow=$(FLAT_CASE_DIR)/slow_func --flat fast=$(FLAT_CASE_DIR)/fast_func > $(FLAT_CASE_DIR)/check.log; then \
	  cat $(FLAT_CASE_DIR)/check.log; echo "level check passed a design that misses every figure"; exit 1; \
	fi
	@for item in "utilization vlane" "utilization vseq" "channel" "port skew slow clk" "port skew fast" \
	    "slvt vlane" "slvt all" "transition data" "transition clock"; do \
	  grep -q "^FAIL $$item" $(FLAT_CASE_DIR)/check.log || { echo "no FAIL line for $$item"; exit 1; }; \
	done
	@# Registers listed as clocked apart leave the others of their level held to the mean
	@if $(FLAT_CHECK) levels --pending /dev/null --out $(FLAT_CASE_DIR)/levels_offsets.txt \
	    --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FLAT_CASE_DIR)/partitions.lef \
	    $(foreach level,$(FLAT_LEVELS),--def $(level)=$(FLAT_CASE_DIR)/$(level).def) \
	    $(foreach level,$(FLAT_PARTITIONS),--start-def $(level)=$(FLAT_CASE_DIR)/$(level).def) \
	    --flat slow=$(FLAT_CASE_DIR)/slow_func --flat fast=$(FLAT_CASE_DIR)/fast_func \
	    --offsets $(FLAT_PROJECT)/signoff/vector_unit.toml > $(FLAT_CASE_DIR)/check_offsets.log; then \
	  cat $(FLAT_CASE_DIR)/check_offsets.log; echo "level check passed a design that misses every figure"; exit 1; \
	fi
	grep -q "^INFO port skew slow clk vector_unit: 1 registers clocked apart" $(FLAT_CASE_DIR)/check_offsets.log
	grep -q "^FAIL port skew slow clk vector_unit" $(FLAT_CASE_DIR)/check_offsets.log
	@echo "level check refused the faulty design"


# The B0 data transition limit must bite where A0's passes: the faulty
# design's data transition set to 90 ps passes at A0 and fails at B0, under
# B0's own pending key.
.PHONY: check-levels-b0-case
check-levels-b0-case:
	@mkdir -p $(FLAT_CASE_DIR)_b0
	python3 $(FLAT_PROJECT)/tests/cases/levels_bad.py $(FLAT_CASE_DIR)_b0
	sed -i 's/^transition_data_ps .*/transition_data_ps  90.0 u_lane0\/u_store.q[0]\/QN/' \
	  $(FLAT_CASE_DIR)_b0/slow_func/summary.txt
	@for revision in a0 b0; do \
	  $(FLAT_CHECK) --revision $$revision levels --pending /dev/null --out $(FLAT_CASE_DIR)_b0/levels_$$revision.txt \
	    --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(FLAT_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FLAT_CASE_DIR)_b0/partitions.lef \
	    $(foreach level,$(FLAT_LEVELS),--def $(level)=$(FLAT_CASE_DIR)_b0/$(level).def) \
	    $(foreach level,$(FLAT_PARTITIONS),--start-def $(level)=$(FLAT_CASE_DIR)_b0/$(level).def) \
	    --flat slow=$(FLAT_CASE_DIR)_b0/slow_func --flat fast=$(FLAT_CASE_DIR)_b0/fast_func \
	    > $(FLAT_CASE_DIR)_b0/check_$$revision.log; \
	done; true
	grep -q "^PASS transition data: 90.0 ps" $(FLAT_CASE_DIR)_b0/check_a0.log
	grep -q "^FAIL transition data: 90.0 ps .*target <= 80 ps, not listed as b0_levels_transition_data" \
	  $(FLAT_CASE_DIR)_b0/check_b0.log
	@echo "level check at B0 refused the 90 ps data transition that A0 allows"
