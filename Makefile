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

signoff-%:
	signoff run signoff/$*.toml

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Floorplan, power grid, placement, clock tree and routing of each level.
# flow.mk adds its own targets to LAYOUT_CI for continuous integration.
-include flow/flow.mk
-include tools/equiv.mk
-include tools/sim.mk
-include tools/flat.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

PLACED_SUMMARIES = $(foreach level,$(LEVELS),$(level)=build/$(level)/reports/3_place_summary.txt)

.PHONY: model-test check-slack check-slack-case

model-test:
	python3 -m pytest -q model

# Placed slack: a miss fails unless signoff/pending lists it
check-slack: layout-place
	python3 scripts/check_slack.py --pending signoff/pending $(PLACED_SUMMARIES)

# The check must refuse an unlisted miss
check-slack-case:
	@mkdir -p build
	@if python3 scripts/check_slack.py --pending /dev/null \
	    vlane=tests/cases/place_summary_negative.txt > build/check_slack_case.log; then \
	  echo "slack check passed an unlisted miss"; exit 1; \
	fi
	grep -q "^FAIL vlane setup" build/check_slack_case.log
	@echo "slack check refused the unlisted miss"

ci: model-test test early $(LAYOUT_CI) check-slack check-slack-case
