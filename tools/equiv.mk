# ===========================================================================
# equiv.mk : eqcheck of the placed netlists against the RTL
# ===========================================================================

EQUIV            ?= eqcheck
EQUIV_REFERENCE  ?= $(SYNTH) ref
EQUIV_THREADS    ?= 4
EQUIV_BUDGET_S   ?= 1200
EQUIV_LEVELS     := vlane vseq vector_unit

# The last netlist of the flow: the routed one
EQUIV_STAGE      ?= final
FLOW_HOME        ?= /opt/orfs/flow

# Libraries as synthesis reads them. The checker refuses paths through a
# symbolic link, so the kit's folder is resolved first.
EQUIV_LIB_DIR     = $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQUIV_LIBERTY     = $(foreach vt,RVT LVT SLVT, \
                      $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Per level
EQUIV_CLOCKS_vlane           := clk
EQUIV_CLOCKS_vseq            := clk
EQUIV_CLOCKS_vector_unit     := clk reg_clk
EQUIV_BLACKBOXES_vector_unit := vseq vlane

# The placed netlists hold stitched scan chains. The shift path is held off,
# and the chain outputs are taken out of both designs because the RTL ties
# them low.
EQUIV_CONSTANTS    := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

# ---------------------------------------------------------------------------
# One level: reference, netlist copy and job, then the check
# ---------------------------------------------------------------------------

# The checker runs in the real build folder of the level, with its inputs
# one folder below. It stops itself at the wall budget, and timeout is only
# a backstop.

# $(call equiv_run,LEVEL,JOB FOLDER,extra prepare options[,NETLIST]): the
# netlist defaults to the level's own of EQUIV_STAGE
define equiv_run
	rm -rf build/$(1)/$(2)
	mkdir -p build/$(1)/$(2)
	$(EQUIV_REFERENCE) --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --threads $(EQUIV_THREADS) --findings build/$(1)/$(2)/findings.txt -o build/$(1)/$(2)/reference.v \
	  $(call design_files,$(1)) > build/$(1)/$(2)/reference.log 2>&1 \
	  || (tail -20 build/$(1)/$(2)/reference.log; exit 1)
	python3 tools/equiv.py prepare --top $(1) --netlist $(if $(4),$(4),build/$(1)/$(EQUIV_STAGE).v) \
	  --work build/$(1) --out build/$(1)/$(2) --liberty $(EQUIV_LIBERTY) \
	  --clock $(EQUIV_CLOCKS_$(1)) --constant $(EQUIV_CONSTANTS) --remove-output $(EQUIV_SCAN_OUTPUTS) \
	  --hints stages --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
	  --synthesis build/$(1)/synth.v --sources $(call design_files,$(1)) $(3)
	cd $$(realpath build/$(1)) && timeout $$(( $(EQUIV_BUDGET_S) + 120 )) \
	  $(EQUIV) --config $(2)/job.yaml > $(2)/console.log 2>&1; \
	  echo $$? > $(2)/exit_code
	cd $$(realpath build/$(1)) && timeout $$(( $(EQUIV_BUDGET_S) + 120 )) \
	  $(EQUIV) --config $(2)/copies.yaml > $(2)/copies_console.log 2>&1; \
	  echo $$? > $(2)/copies_exit_code
endef

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-case equiv-b0 $(addprefix equiv-b0-,$(EQUIV_LEVELS))

# $(call equiv_verdict,LEVEL,JOB FOLDER): both proofs' verdicts, failing
# unless each was proved equivalent
define equiv_verdict
	@python3 tools/equiv.py summary build/$(1)/$(2)/report.json build/$(1)/$(2)/exit_code \
	  > build/$(1)/$(2)/summary.txt; \
	read=$$?; cat build/$(1)/$(2)/summary.txt; \
	status=$$(cat build/$(1)/$(2)/exit_code); \
	if [ "$$status" != 0 ]; then \
	  echo "equivalence of $(1) ($(2)) failed with exit $$status"; \
	  cat build/$(1)/$(2)/age.txt; \
	  exit 1; \
	fi; \
	python3 tools/equiv.py summary build/$(1)/$(2)/copies.json build/$(1)/$(2)/copies_exit_code \
	  > build/$(1)/$(2)/copies_summary.txt || read=1; \
	echo "clock gate copies:"; cat build/$(1)/$(2)/copies_summary.txt; \
	status=$$(cat build/$(1)/$(2)/copies_exit_code); \
	if [ "$$status" != 0 ]; then \
	  echo "equivalence of $(1)'s clock gate copies ($(2)) failed with exit $$status"; \
	  exit 1; \
	fi; \
	exit $$read
endef

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: build/%/$(EQUIV_STAGE).v build/%/stages/hints.lec
	$(call equiv_run,$*,equiv)
	$(call equiv_verdict,$*,equiv)

# B0: the ECO's netlist of each level against the same reference from the
# RTL, with A0's stage hints (the ECO adds and resizes buffers and keeps every
# register's name). Both revisions proved equal to the RTL are equal to each
# other.
EQUIV_B0_NETLIST = build/$(1)_b0/$(1)/$(EQUIV_STAGE).v

equiv-b0: $(addprefix equiv-b0-,$(EQUIV_LEVELS))

$(addprefix equiv-b0-,$(EQUIV_LEVELS)): equiv-b0-%: build/%/stages/hints.lec
	$(call equiv_run,$*,equiv_b0,,$(call EQUIV_B0_NETLIST,$*))
	$(call equiv_verdict,$*,equiv_b0)

# ---------------------------------------------------------------------------
# Failing case: one output buffer of the sequencer turned into an inverter
# ---------------------------------------------------------------------------

equiv-case: build/vseq/$(EQUIV_STAGE).v build/vseq/stages/hints.lec
	$(call equiv_run,vseq,equiv_case,--fault)
	python3 tools/equiv.py summary build/vseq/equiv_case/report.json build/vseq/equiv_case/exit_code \
	  > build/vseq/equiv_case/summary.txt
	@cat build/vseq/equiv_case/summary.txt; \
	status=$$(cat build/vseq/equiv_case/exit_code); \
	if [ "$$status" != 1 ]; then \
	  echo "equivalence check did not find the inserted fault (exit $$status)"; exit 1; \
	fi
	grep -q "^verdict   NOT-EQUIVALENT" build/vseq/equiv_case/summary.txt
	@echo "equivalence check found the inserted fault"

# ---------------------------------------------------------------------------
# Failing case: one clock gate copy of the lane folded onto another gate
# ---------------------------------------------------------------------------

equiv-copies-case: build/vlane/$(EQUIV_STAGE).v build/vlane/stages/hints.lec
	$(call equiv_run,vlane,equiv_copies_case,--fault-fold)
	python3 tools/equiv.py summary build/vlane/equiv_copies_case/copies.json \
	  build/vlane/equiv_copies_case/copies_exit_code > build/vlane/equiv_copies_case/copies_summary.txt
	@cat build/vlane/equiv_copies_case/copies_summary.txt; \
	status=$$(cat build/vlane/equiv_copies_case/copies_exit_code); \
	if [ "$$status" != 1 ]; then \
	  echo "equivalence check did not find the wrongly folded clock gate copy (exit $$status)"; exit 1; \
	fi
	grep -q "^verdict   NOT-EQUIVALENT" build/vlane/equiv_copies_case/copies_summary.txt
	@echo "equivalence check found the wrongly folded clock gate copy"

.PHONY: equiv-copies-case
LAYOUT_CI += equiv equiv-case equiv-copies-case
