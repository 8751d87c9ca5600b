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
	signoff run signoff/vector_unit.toml --only lock,design,bench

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

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: test early $(LAYOUT_CI)
