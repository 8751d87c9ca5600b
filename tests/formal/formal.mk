# ===========================================================================
# formal.mk : proofs that the surviving mutants are unobservable
# ===========================================================================

FORMAL_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD          ?= $(FORMAL_PROJECT)/build
FORMAL_DIR     ?= $(BUILD)/formal
FORMAL_PROOFS  := macro_model bank_write lane_read mac_command broadcast \
                  command_fields broadcast_fields operand_select mask_shadow \
                  reduction_width reduction_entry

# $(call formal_run,PROOF,TASK): one task of a proof, its log in FORMAL_DIR
define formal_run
	@mkdir -p $(FORMAL_DIR)
	cd $(FORMAL_PROJECT) && sby -f -d $(FORMAL_DIR)/$(1)_$(2) tests/formal/$(1).sby $(2) \
	  > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; \
	grep -E "summary: (Elapsed clock|engine_0|  failed|successful)|DONE" $(FORMAL_DIR)/$(1)_$(2).log
endef

.PHONY: formal formal-case $(addprefix formal-,$(FORMAL_PROOFS)) $(addprefix formal-case-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-case: $(addprefix formal-case-,$(FORMAL_PROOFS))

# Only a full proof passes. A time-out, an undecided induction or a tool
# error leaves no PASS line and fails the target.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	$(call formal_run,$*,proof)
	@grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$*_proof.log || { echo "FAIL formal $*: not proved"; exit 1; }
	@echo "PASS formal $*"

# Each proof must fail on its copy of the unit in tests/cases/, with a
# counterexample to one of its assertions
$(addprefix formal-case-,$(FORMAL_PROOFS)): formal-case-%:
	$(call formal_run,$*,case)
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/$*_case.log || { echo "FAIL formal case $*: no counterexample"; exit 1; }
	@grep -q "summary:   failed assertion" $(FORMAL_DIR)/$*_case.log || { echo "FAIL formal case $*: no failed assertion"; exit 1; }
	@echo "PASS formal case $*: the proof fails on its bad input"

ci: formal formal-case
