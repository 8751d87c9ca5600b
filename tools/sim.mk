# ===========================================================================
# sim.mk : scan shift, reset and unit bench simulations
# ===========================================================================

SIM_PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD        ?= $(SIM_PROJECT)/build
FLOW_HOME    ?= /opt/orfs/flow

# Four-state event simulation. Netlists run without their specify blocks,
# from an unknown start, and every cell model is zero-delay.
SIMULATOR    ?= poppy
SIM_THREADS  ?= 4
SIM_CPUS     ?=
SIM_RUN       = $(if $(SIM_CPUS),taskset -c $(SIM_CPUS)) $(SIMULATOR) sim --threads $(SIM_THREADS) \
                --timescale 1ns/1ps
SIM_RUN_RTL   = $(SIM_RUN)
SIM_RUN_GATES = $(SIM_RUN) -nospecify

# SIM_REVISION = b0 runs the gate-level checks on the B0 ECO's netlists
# (build/LEVEL_b0/LEVEL) and keeps them in a folder of their own.
SIM_REVISION ?= a0
SIM_DIR      := $(BUILD)/sims$(if $(filter b0,$(SIM_REVISION)),_b0)
SIM_LEVELS   := vlane vseq vector_unit
SIM_PYTHON   ?= python3

# The routed stage once every level has one, else the placed stage
SIM_FINAL     = $(wildcard $(foreach level,$(SIM_LEVELS),$(BUILD)/$(level)/final.v))
SIM_STAGE    ?= $(if $(filter $(words $(SIM_LEVELS)),$(words $(SIM_FINAL))),final,3_place)
sim_netlist   = $(BUILD)/$(if $(filter b0,$(SIM_REVISION)),$(1)_b0/$(1),$(1))/$(SIM_STAGE).v

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# The kit's behavioural models cover its RVT cells, and the netlist copies
# map the other thresholds onto them. Scan flops, the clock gate and the
# register file come from the project's own models.
SIM_CELL_DIR       = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS    = $(foreach group,AO INVBUF OA SIMPLE,$(SIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SIM_BLOCK_MODELS   = $(SIM_PROJECT)/tb/models/ICGx1_ASAP7_75t_R.v $(SIM_PROJECT)/tb/models/fakeregfile_128x64.v
SIM_GATE_MODELS    = $(SIM_CELL_MODELS) $(SIM_PROJECT)/tests/scan/scan_flop_models.v $(SIM_BLOCK_MODELS)

# $(call sim_in,FOLDER,HARNESS TOP,RUN COMMAND): the simulator on FOLDER/files.f,
# its wall time in FOLDER/seconds.txt
define sim_in
	cd $(1) && rm -f seconds.txt && /usr/bin/time -f "%e" -o seconds.txt $(3) -f files.f --top $(2) \
	  > sim.log 2>&1 || { tail -20 sim.log; echo "simulation in $(1) did not finish"; exit 1; }
endef

# $(call sim_check,COMMAND,REPORT): a checker's verdict, kept in REPORT
define sim_check
	$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

# The top runs with the partitions as their own netlists
# (SCAN_PARTITIONS = partition) or as one scan flop a chain (stub).
SCAN_SHIFT       = $(SIM_PYTHON) $(SIM_PROJECT)/scripts/scan_shift.py
SCAN_HARNESS     = $(SIM_PROJECT)/tests/scan/scan_shift_tb.sv
SCAN_PARTITIONS ?= partition
SCAN_OPTIONS_vector_unit = $(foreach level,vlane vseq,--$(SCAN_PARTITIONS) $(level)=$(call sim_netlist,$(level)))

.PHONY: scan-sim $(addprefix scan-sim-,$(SIM_LEVELS)) scan-sim-case

scan-sim: $(addprefix scan-sim-,$(SIM_LEVELS))
	$(call sim_check,$(SCAN_SHIFT) summary $(foreach level,$(SIM_LEVELS),$(SIM_DIR)/scan/$(level)/summary.json),\
	  $(SIM_DIR)/scan/summary.txt)

$(addprefix scan-sim-,$(SIM_LEVELS)): scan-sim-%:
	@mkdir -p $(SIM_DIR)/scan/$*
	$(SCAN_SHIFT) prepare --level $* --netlist $(call sim_netlist,$*) --work $(SIM_DIR)/scan/$* \
	  --harness $(SCAN_HARNESS) --models $(SIM_GATE_MODELS) $(SCAN_OPTIONS_$*)
	$(call sim_in,$(SIM_DIR)/scan/$*,scan_shift_tb,$(SIM_RUN_GATES))
	$(call sim_check,$(SCAN_SHIFT) check --work $(SIM_DIR)/scan/$*,$(SIM_DIR)/scan/$*/check.txt)

# The check must refuse a netlist with broken chains
scan-sim-case:
	@mkdir -p $(SIM_DIR)/scan/case
	$(SCAN_SHIFT) prepare --level vseq --netlist $(SIM_PROJECT)/tests/cases/scan_bad_vseq.v \
	  --work $(SIM_DIR)/scan/case --harness $(SCAN_HARNESS) --models $(SIM_GATE_MODELS)
	$(call sim_in,$(SIM_DIR)/scan/case,scan_shift_tb,$(SIM_RUN_GATES))
	@if $(SCAN_SHIFT) check --work $(SIM_DIR)/scan/case > $(SIM_DIR)/scan/case/check.txt; then \
	  cat $(SIM_DIR)/scan/case/check.txt; echo "scan check passed broken chains"; exit 1; \
	fi
	@cat $(SIM_DIR)/scan/case/check.txt
	grep -q "^PASS vseq chain  0:" $(SIM_DIR)/scan/case/check.txt
	grep -q "^FAIL vseq chain  1:" $(SIM_DIR)/scan/case/check.txt
	grep -q "^PASS vseq chain  2:" $(SIM_DIR)/scan/case/check.txt
	grep -q "^FAIL vseq chain  3:" $(SIM_DIR)/scan/case/check.txt
	grep -q "^FAIL vseq 1 scan flops on no chain" $(SIM_DIR)/scan/case/check.txt
	@echo "scan check refused the broken chains"

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# Each level from an unknown state through its minimum reset, on the RTL and
# on the netlist. The top's netlist runs with the partitions' netlists
# (RESET_PARTITIONS = partition) or with their RTL (rtl).
RESET_XCHECK      = $(SIM_PYTHON) $(SIM_PROJECT)/scripts/reset_xcheck.py
reset_harness     = $(SIM_PROJECT)/tests/reset/reset_$(1)_tb.sv
RESET_PARTITIONS ?= partition
RESET_OPTIONS_vector_unit = $(if $(filter partition,$(RESET_PARTITIONS)), \
                              $(foreach level,vlane vseq,--partition $(level)=$(call sim_netlist,$(level))))

RESET_RUNS    := $(foreach level,$(SIM_LEVELS),rtl-$(level) gates-$(level))

.PHONY: reset-sim reset-sim-rtl reset-sim-gates $(addprefix reset-sim-,$(RESET_RUNS)) reset-sim-case

reset-sim: reset-sim-rtl reset-sim-gates
reset-sim-rtl: $(addprefix reset-sim-rtl-,$(SIM_LEVELS))
reset-sim-gates: $(addprefix reset-sim-gates-,$(SIM_LEVELS))

$(addprefix reset-sim-rtl-,$(SIM_LEVELS)): reset-sim-rtl-%:
	@mkdir -p $(SIM_DIR)/reset/rtl_$*
	$(RESET_XCHECK) prepare --level $* --root $(SIM_PROJECT) --work $(SIM_DIR)/reset/rtl_$* \
	  --harness $(call reset_harness,$*) --models $(SIM_BLOCK_MODELS)
	$(call sim_in,$(SIM_DIR)/reset/rtl_$*,reset_xcheck_tb,$(SIM_RUN_RTL))
	$(call sim_check,$(RESET_XCHECK) check --work $(SIM_DIR)/reset/rtl_$*,$(SIM_DIR)/reset/rtl_$*/check.txt)

$(addprefix reset-sim-gates-,$(SIM_LEVELS)): reset-sim-gates-%:
	@mkdir -p $(SIM_DIR)/reset/gates_$*
	$(RESET_XCHECK) prepare --level $* --root $(SIM_PROJECT) --work $(SIM_DIR)/reset/gates_$* \
	  --harness $(call reset_harness,$*) --models $(SIM_GATE_MODELS) --netlist $(call sim_netlist,$*) \
	  $(RESET_OPTIONS_$*)
	$(call sim_in,$(SIM_DIR)/reset/gates_$*,reset_xcheck_tb,$(SIM_RUN_GATES))
	$(call sim_check,$(RESET_XCHECK) check --work $(SIM_DIR)/reset/gates_$*,$(SIM_DIR)/reset/gates_$*/check.txt)

# The check must refuse a lane whose valid outputs are not reset
reset-sim-case:
	@mkdir -p $(SIM_DIR)/reset/case
	$(RESET_XCHECK) prepare --level vlane --root $(SIM_PROJECT) --work $(SIM_DIR)/reset/case \
	  --harness $(call reset_harness,vlane) --models $(SIM_BLOCK_MODELS) \
	  --rtl $(SIM_PROJECT)/rtl/vu_pkg.sv $(SIM_PROJECT)/tests/cases/reset_bad_vlane.sv
	$(call sim_in,$(SIM_DIR)/reset/case,reset_xcheck_tb,$(SIM_RUN_RTL))
	@if $(RESET_XCHECK) check --work $(SIM_DIR)/reset/case > $(SIM_DIR)/reset/case/check.txt; then \
	  cat $(SIM_DIR)/reset/case/check.txt; echo "reset check passed unknown valid outputs"; exit 1; \
	fi
	@cat $(SIM_DIR)/reset/case/check.txt
	grep -q "^FAIL vlane RTL st_valid:" $(SIM_DIR)/reset/case/check.txt
	grep -q "^FAIL vlane RTL red_valid:" $(SIM_DIR)/reset/case/check.txt
	grep -q "^PASS vlane RTL msum_valid" $(SIM_DIR)/reset/case/check.txt
	@echo "reset check refused the unknown valid outputs"

.PHONY: sims sims-case
sims: scan-sim reset-sim
sims-case: scan-sim-case reset-sim-case

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# RTL benches of the lane and the sequencer at both ends of the LANE_MULTS
# range, and of the register port. The simulator can exit 0 after a failing
# bench, so a run passes only on exactly one BENCH PASS line.
UNIT_DIR        := $(BUILD)/unit_sims
UNIT_RUNS       := vlane-16 vlane-4 vseq-16 vseq-4 vu_regport
UNIT_EXTRA_vseq  = $(SIM_PROJECT)/tests/unit/vseq_tb.sv
unit_bench       = $(firstword $(subst -, ,$(1)))
unit_mults       = $(word 2,$(subst -, ,$(1)))

# $(call unit_files,BENCH,FOLDER): the bench's file list, with project paths
define unit_files
	sed -e '/^[-+/]/!s|^|$(SIM_PROJECT)/|' $(SIM_PROJECT)/tests/unit/$(1).f > $(2)/files.f
	$(if $(UNIT_EXTRA_$(1)),printf '%s\n' $(UNIT_EXTRA_$(1)) >> $(2)/files.f)
endef

# $(call unit_verdict,FOLDER,RUN): the bench's own verdict line
define unit_verdict
	@if [ "$$(grep -c '^BENCH PASS' $(1)/sim.log)" = 1 ] && ! grep -q '^BENCH FAIL' $(1)/sim.log; then \
	  echo "PASS unit $(2)"; \
	else \
	  grep -E '^(ERROR|TEST .* FAIL|BENCH)' $(1)/sim.log | head -20; echo "FAIL unit $(2): no pass line"; exit 1; \
	fi
endef

.PHONY: unit-sims $(addprefix unit-sim-,$(UNIT_RUNS)) unit-sims-case

unit-sims: $(addprefix unit-sim-,$(UNIT_RUNS))

$(addprefix unit-sim-,$(UNIT_RUNS)): unit-sim-%:
	@rm -rf $(UNIT_DIR)/$* && mkdir -p $(UNIT_DIR)/$*
	$(call unit_files,$(call unit_bench,$*),$(UNIT_DIR)/$*)
	$(call sim_in,$(UNIT_DIR)/$*,$(call unit_bench,$*)_tb,$(SIM_RUN_RTL) \
	  $(if $(call unit_mults,$*),-G LANE_MULTS=$(call unit_mults,$*)))
	$(call unit_verdict,$(UNIT_DIR)/$*,$*)

# The sequencer bench must refuse a summary unit that takes the lane partials
# a cycle after their valid
UNIT_CASE_MODULE = $(SIM_PROJECT)/tests/cases/unit_bad_vseq_summary.sv

unit-sims-case:
	@rm -rf $(UNIT_DIR)/case && mkdir -p $(UNIT_DIR)/case
	$(call unit_files,vseq,$(UNIT_DIR)/case)
	sed -i 's|^$(SIM_PROJECT)/rtl/vseq_summary.sv$$|$(UNIT_CASE_MODULE)|' $(UNIT_DIR)/case/files.f
	grep -qx '$(UNIT_CASE_MODULE)' $(UNIT_DIR)/case/files.f
	$(call sim_in,$(UNIT_DIR)/case,vseq_tb,$(SIM_RUN_RTL) -G LANE_MULTS=16)
	@if grep -q '^BENCH PASS' $(UNIT_DIR)/case/sim.log; then \
	  echo "sequencer bench passed a faulty summary unit"; exit 1; \
	fi
	@grep -E '^(TEST .* FAIL|BENCH)' $(UNIT_DIR)/case/sim.log
	grep -q '^BENCH FAIL' $(UNIT_DIR)/case/sim.log
	grep -q '^TEST mask_chain FAIL' $(UNIT_DIR)/case/sim.log
	@echo "sequencer bench refused the faulty summary unit"

ci: unit-sims unit-sims-case
