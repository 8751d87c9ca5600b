# ===========================================================================
# cts_prepare.tcl : clock wire values before the tree
# ===========================================================================

# Clock wires are routed from M4 up, so the tree is estimated with the values
# of M5. The platform's figure for clock wires is almost three times as
# resistive and builds a needlessly deep tree.
set_wire_rc -clock -layer M5


# Clock gates whose flops spread wide are split by region
source $::env(FLOW_DIR)/scripts/cts_split_gates.tcl

# Extra supply straps in the bank columns (where there are register file
# macros)
source $::env(FLOW_DIR)/scripts/cts_bank_straps.tcl
