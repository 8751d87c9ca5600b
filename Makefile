# ===========================================================================
# Makefile : vector unit synthesis, layout and checks
# ===========================================================================

SHELL := /bin/bash

include tools/tools.mk

LEVELS := vlane vseq vector_unit

# RTL files of a level, as its design file lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all synth synth-vlane synth-vseq synth-top test early ci

all: synth

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: synth-vlane synth-vseq synth-top

synth-vlane: build/vlane/synth.v
synth-vseq:  build/vseq/synth.v
synth-top:   build/vector_unit/synth.v

.SECONDEXPANSION:
build/%/synth.v: $$(call design_files,$$*) designs/%.json constraints/%.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	$(call synthesize,$*,$(call design_files,$*))

# The layout makefiles name the netlists by their absolute paths
$(CURDIR)/build/%/synth.v: build/%/synth.v ;

# ---------------------------------------------------------------------------
# Sign-off checks
# ---------------------------------------------------------------------------

test:
	signoff run signoff/vector_unit.toml --only lock,design,bench,mutants

early: $(addprefix early-,$(LEVELS))

early-%: build/%/synth.v
	signoff run signoff/$*.toml --early build/$*/synth.v

# ---------------------------------------------------------------------------
# Sign-off of every level and revision from a clean checkout, and hand-off
# ---------------------------------------------------------------------------

# Every level is built to GDS at A0, and the B0 ECO then runs on copies of
# the routed databases. The sign-off command judges each level of each
# revision: the partitions first, since the top's runs read their reports,
# then both tops; the lane's two runs follow each other, the sequencer's two
# run beside them. The project's own checks follow, for A0
# and for B0. A failing step does not stop the others, and the target fails
# at the end if any did. Every run is recorded (runs/signoff.csv).
# The two tops' sign-off runs go one after the other. Side by side they
# peaked at 42 GB of memory in release run R1, each sign-off process holding
# up to 20 GB for some minutes, and in release run R2 the kernel killed one
# of them on a 47 GB machine with nothing else running. SIGNOFF_TOP_SLOTS = 2
# runs them side by side where memory allows.
SIGNOFF_TOP_SLOTS ?= 1
SIGNOFF_RECORD   ?= --record
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_OWN_A0 = check-slack check-slack-case check-ir check-ir-case sims sims-case flat-timing flat-timing-case \
                 check-levels check-levels-case equiv equiv-case check-cuts check-cuts-case
SIGNOFF_OWN_B0 = check-eco check-eco-case equiv-b0 sims-b0 flat-timing-b0 check-levels-b0 check-levels-b0-case \
                 check-cuts-b0

.PHONY: signoff signoff-build sims-b0 flat-timing-b0 check-levels-b0
signoff: signoff-build
	@failed=""; \
	$(MAKE) -k -j 2 signoff-chain-vlane signoff-chain-vseq || failed="$$failed partitions"; \
	$(MAKE) -k -j $(SIGNOFF_TOP_SLOTS) signoff-vector_unit signoff-vector_unit_b0 SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) \
	  || failed="$$failed tops"; \
	for step in $(SIGNOFF_OWN_A0) $(SIGNOFF_OWN_B0); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-build: synth
	$(MAKE) -f flow/flow.mk layout-final
	$(MAKE) -f flow/b0.mk b0-top

# Each chain runs a partition's A0 and then its B0 configuration. (These
# targets are not declared phony, since make applies no pattern rule to a
# phony target; no file of these names is ever made.)
signoff-chain-%:
	@status=0; $(MAKE) signoff-$* || status=1; $(MAKE) signoff-$*_b0 || status=1; exit $$status

signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The project's own checks on the B0 netlists, with B0's targets
sims-b0:
	$(MAKE) SIM_REVISION=b0 SIM_STAGE=final scan-sim reset-sim-gates
flat-timing-b0:
	$(MAKE) FLAT_REVISION=b0 flat-timing
check-levels-b0:
	$(MAKE) FLAT_REVISION=b0 check-levels

# V6 cut pairs of the routed top under the kit deck's spacing, which the
# router's rules allow; the case has one pair 40 nm apart and one 48 nm.
.PHONY: check-cuts check-cuts-b0 check-cuts-case
check-cuts:
	python3 scripts/cut_spacing.py --check build/vector_unit/final.def
check-cuts-b0:
	python3 scripts/cut_spacing.py --check build/vector_unit_b0/vector_unit/final.def
check-cuts-case:
	@mkdir -p build
	python3 tests/cases/cut_spacing_bad.py build/cut_spacing_bad.def
	@if python3 scripts/cut_spacing.py --check build/cut_spacing_bad.def > build/cut_spacing_case.log; then \
	  cat build/cut_spacing_case.log; echo "cut spacing check passed a pair 40 nm apart"; exit 1; \
	fi
	grep -q "^pair 40 5.000 5.000 5.000 5.072 jog jog" build/cut_spacing_case.log
	grep -q "^FAIL cut spacing: 4 V6 cuts, 1 pairs under 45 nm" build/cut_spacing_case.log
	@echo "cut spacing check refused the pair 40 nm apart"

# Hand-off views of each level and revision: GDS, LEF as a block, Liberty of
# every corner, netlist, SPEF of every corner (from the kit's one set of
# rules), and constraints by mode, with a manifest naming the run and commit
# (HANDOFF_RUN names the run).
HANDOFF     = build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_LEVELS = $(foreach level,$(LEVELS),a0:$(level)=build/$(level) b0:$(level)=build/$(level)_b0/$(level))
.PHONY: handoff handoff-case
handoff:
	$(MAKE) -f flow/b0.mk handoff-views
	python3 scripts/handoff.py --out $(HANDOFF) --run $(HANDOFF_RUN) $(addprefix --level ,$(HANDOFF_LEVELS))

# The collection must refuse a level whose views are incomplete
handoff-case:
	@rm -rf build/handoff_case && mkdir -p build/handoff_case/vseq/views build/handoff_case/vseq/sdc
	@for file in final.gds final.v final.spef views/vseq.lef views/vseq_slow.lib views/vseq_fast.lib \
	    sdc/func.sdc sdc/shift.sdc; do echo "case" > build/handoff_case/vseq/$$file; done
	@if python3 scripts/handoff.py --out build/handoff_case/out --run case \
	    --level a0:vseq=build/handoff_case/vseq > build/handoff_case/check.log; then \
	  cat build/handoff_case/check.log; echo "hand-off passed a level without its typical Liberty"; exit 1; \
	fi
	grep -q "^FAIL handoff: missing or empty a0 vseq liberty typical" build/handoff_case/check.log
	@test ! -e build/handoff_case/out/manifest.tsv
	@echo "hand-off refused the level without its typical Liberty"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Floorplan, power grid, placement, clock tree and routing of each level.
# flow.mk adds its own targets to LAYOUT_CI for continuous integration.
-include flow/flow.mk
-include tools/equiv.mk
-include tools/sim.mk
-include tools/flat.mk
-include tests/formal/formal.mk

# ---------------------------------------------------------------------------
# B0 stepping
# ---------------------------------------------------------------------------

# The ECO runs on copies of the routed A0 databases (flow/b0.mk), the
# partitions first and then the top over their B0 views, and the checks
# below judge its DEF.
B0_PARTITIONS = vlane vseq
B0_LEVELS     = $(B0_PARTITIONS) vector_unit
ECO_KIT_LEFS  = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                  fakeregfile_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
ECO_VIEW_LEFS = $(foreach level,$(B0_PARTITIONS),--lef build/$(level)_b0/$(level)/views/$(level).lef)
CHECK_ECO     = python3 scripts/check_eco.py $(ECO_KIT_LEFS)

.PHONY: b0 b0-top b0-sizing check-eco check-eco-case $(addprefix b0-,$(B0_LEVELS))
b0 b0-top b0-sizing $(addprefix b0-,$(B0_LEVELS)):
	$(MAKE) -f flow/b0.mk $@

# Hold buffer area and SLVT share of each level after the ECO
check-eco:
	$(CHECK_ECO) $(ECO_VIEW_LEFS) --pending signoff/pending \
	  $(foreach level,$(B0_LEVELS),--def $(level)=build/$(level)_b0/$(level)/final.def)

# The check must refuse too many hold buffers and SLVT cells, a missing DEF,
# and a miss of which only the other is listed as open.
check-eco-case:
	@mkdir -p build
	python3 tests/cases/eco_bad_vlane.py build/eco_bad_vlane.def
	@if $(CHECK_ECO) --def vlane=build/eco_bad_vlane.def > build/check_eco_case.log; then \
	  echo "ECO check passed a level over its limits"; exit 1; \
	fi
	grep -q "^FAIL vlane slvt: 37.50%" build/check_eco_case.log
	grep -q "^FAIL vlane hold buffers: 41.67%" build/check_eco_case.log
	@if $(CHECK_ECO) --def vlane=build/eco_bad_vlane.def --pending tests/cases/eco_pending_hold.txt \
	    > build/check_eco_case.log; then \
	  echo "ECO check passed a level whose SLVT miss is not listed"; exit 1; \
	fi
	grep -q "^FAIL vlane slvt: 37.50%" build/check_eco_case.log
	grep -q "^OPEN vlane hold buffers: 41.67%" build/check_eco_case.log
	@if $(CHECK_ECO) --def vlane=build/check_eco_case_missing.def > build/check_eco_case.log; then \
	  echo "ECO check passed a missing DEF"; exit 1; \
	fi
	grep -q "^FAIL vlane: DEF .* can't be read" build/check_eco_case.log
	@echo "ECO check refused the level over its limits and the missing DEF"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

PLACED_SUMMARIES = $(foreach level,$(LEVELS),$(level)=build/$(level)/reports/3_place_summary.txt)
FINAL_SUMMARIES  = $(foreach level,$(LEVELS),$(level)=build/$(level)/reports/6_final_summary.txt)

.PHONY: model-test check-slack check-slack-case

model-test:
	python3 -m pytest -q model

# Placed and routed slack, router violations and unrouted nets: a miss fails
# unless signoff/pending lists it
check-slack: layout-place layout-final
	python3 scripts/check_slack.py --pending signoff/pending $(PLACED_SUMMARIES)
	python3 scripts/check_slack.py --stage routed --pending signoff/pending $(FINAL_SUMMARIES)

# The check must refuse an unlisted miss
check-slack-case:
	@mkdir -p build
	@if python3 scripts/check_slack.py --pending /dev/null \
	    vlane=tests/cases/place_summary_negative.txt > build/check_slack_case.log; then \
	  echo "slack check passed an unlisted miss"; exit 1; \
	fi
	grep -q "^FAIL vlane placed setup" build/check_slack_case.log
	@if python3 scripts/check_slack.py --stage routed --pending /dev/null \
	    vlane=tests/cases/final_summary_drc.txt > build/check_slack_case.log; then \
	  echo "slack check passed unlisted router violations"; exit 1; \
	fi
	grep -q "^FAIL vlane routed drc" build/check_slack_case.log
	grep -q "^FAIL vlane routed hold" build/check_slack_case.log
	@echo "slack check refused the unlisted misses"

# The top's static drop, fed at the bump points of the sign-off settings,
# with each partition's current drawn along its M6 supply pins and the top's
# cells at the power of the top's sign-off run. The worst node of the top is
# held to 2%, and the worst pin of each partition, plus the partition's own
# drop from its run, to 3%. It stands in for the sign-off drop check of the
# top, which draws a partition's whole current at one node (floorplan
# document, section "Bumps and drop budget").
IR_RUNS   = build/signoff
IR_DIR    = build/ir
IR_VOLTS  = 0.7
IR_BLOCKS = --block u_lane0,u_lane1,u_lane2,u_lane3=$(IR_RUNS)/vlane/report.json \
            --block u_seq=$(IR_RUNS)/vseq/report.json
IR_CELLS  = --cells $(IR_RUNS)/vector_unit/power/instances.tsv
IR_LEFS   = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
              asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64,$(KIT_LEF)/$(lef).lef) \
            build/vlane/views/vlane.lef build/vseq/views/vseq.lef
IR_JUDGE  = python3 scripts/check_ir.py judge --volts $(IR_VOLTS) --top-limit-pct 2.0 --rail-limit-pct 3.0

.PHONY: check-ir check-ir-case
check-ir:
	@mkdir -p $(IR_DIR)
	python3 scripts/check_ir.py prepare --volts $(IR_VOLTS) --sources signoff/vector_unit.sources.toml \
	  $(IR_BLOCKS) $(IR_CELLS) --out $(IR_DIR)
	for net in VDD VSS; do \
	  IR_LEFS="$(IR_LEFS)" IR_DEF=build/vector_unit/final.def IR_NET=$$net IR_VOLTS=$(IR_VOLTS) \
	  IR_LOADS=$(IR_DIR)/loads.txt IR_PIN_LAYER=M6 IR_LOAD_PITCH=2.7 IR_SOURCES=$(IR_DIR)/$$net.vsrc \
	  IR_VOLTAGE=$(IR_DIR)/$$net.voltage.csv $(LAYOUT_EXE) -no_splash -no_init -exit scripts/ir_top.tcl \
	    > $(IR_DIR)/$$net.log 2>&1 || { tail -20 $(IR_DIR)/$$net.log; exit 1; }; \
	  grep -A10 "IR report" $(IR_DIR)/$$net.log; \
	done
	$(IR_JUDGE) --net VDD=$(IR_DIR)/VDD.voltage.csv --net VSS=$(IR_DIR)/VSS.voltage.csv $(IR_BLOCKS)

# The check must refuse a drop over the limit, and a partition without pins
check-ir-case:
	@mkdir -p build
	@if $(IR_JUDGE) --net VDD=tests/cases/ir_over_limit.csv \
	    --block u_lane0,u_seq=tests/cases/ir_block_report.json > build/check_ir_case.log; then \
	  echo "drop check passed a drop over the limit"; exit 1; \
	fi
	grep -q "^FAIL VDD top: 2.571% (18.00 mV at u_lane0__pin_1" build/check_ir_case.log
	grep -q "^FAIL VDD u_lane0: pins 2.571% (18.00 mV at 204.12, 245.16) + own 0.700% = 3.271%" build/check_ir_case.log
	grep -q "^PASS VDD u_seq: pins 0.429% " build/check_ir_case.log
	@if $(IR_JUDGE) --net VDD=tests/cases/ir_over_limit.csv \
	    --block u_lane0,u_lane1=tests/cases/ir_block_report.json > build/check_ir_case.log; then \
	  echo "drop check passed a partition without pins"; exit 1; \
	fi
	grep -q "^FAIL VDD: no pin node of u_lane1" build/check_ir_case.log
	@echo "drop check refused the drop over the limit and the partition without pins"

# Checks on the routed netlists of every level. They run in a make of their
# own, which reads its files anew: in a clean checkout the routed netlists
# exist only once layout-final has made them, and this make chose each
# check's stage when it started.
ROUTED_CHECKS = flat-timing flat-timing-case check-levels check-levels-case sims sims-case check-cuts check-cuts-case

.PHONY: routed-checks
routed-checks: layout-final
	$(MAKE) FLAT_STAGE=final SIM_STAGE=final $(ROUTED_CHECKS)

ci: model-test test early $(LAYOUT_CI) routed-checks check-slack check-slack-case check-ir-case check-eco-case \
    check-levels-b0-case handoff-case
