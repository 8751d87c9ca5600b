# ===========================================================================
# tools.mk : tool commands and options
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------

SYNTH         ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 4

SYNTH_OPTIONS_vlane       := reset=rst_n
# The sequencer's outline is fixed at the freeze, and its netlist fills it
# close to the target utilization: the longest search takes about 5% off its
# area at the same period.
SYNTH_OPTIONS_vseq        := reset=rst_n effort=max
SYNTH_OPTIONS_vector_unit := reset=rst_n,reg_rst_n blackbox=vseq,vlane

# $(call synthesize,LEVEL,RTL files)
# FLOW-040 carries the slack by the layout estimate, which no command returns.
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=build/$(1) sdc=constraints/$(1).sdc \
             threads=$(SYNTH_THREADS) $(SYNTH_OPTIONS_$(1)) $(2) > build/$(1)/synth.log 2>&1 \
             || (tail -20 build/$(1)/synth.log; exit 1); \
             grep -h '\[FLOW-040\]' build/$(1)/synth.log >> build/$(1)/synth_report.txt
