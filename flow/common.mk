# ===========================================================================
# common.mk : clock tree, routing and finishing settings of every level
# ===========================================================================

# Included at the end of each level's config.mk, so a level's own value of a
# variable set here with ?= wins.

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree's bounds on skew and slew, and its cells, are the layout tool's
# own settings (tools/pnr.mk). The register files are sinks of the same tree
# and come out within its skew.

# Mean insertion delay at the slow corner (ps) that every partition is padded
# up to at its clock root, so that the top balances one latency. It lies just
# above the lane's own tree (306 to 322 ps on its placement of run L6), and
# the top is not padded.
export CTS_TARGET_LATENCY     ?= 330

export PRE_CTS_TCL            ?= $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL           ?= $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1

# ---------------------------------------------------------------------------
# Timing repair after the tree and after routing
# ---------------------------------------------------------------------------

# Hold is repaired at both corners to 10 ps. Timing the levels together
# costs 4 to 6 ps of hold inside a block, and routed parasitics move it by a
# few more. The stock flow clears its own variable before the routed repair,
# which therefore reads the flow's.
export LAYOUT_HOLD_MARGIN     ?= 10
export HOLD_SLACK_MARGIN      ?= $(LAYOUT_HOLD_MARGIN)
export ROUTE_CLOCK_TCL        ?= $(FLOW_DIR)/scripts/route_clock_slew.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT ?= 5
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 5

# ---------------------------------------------------------------------------
# Final database and GDS
# ---------------------------------------------------------------------------

# The register file has no layout. The GDS of each hardened block whose views
# the level reads is merged in.
export GDS_ALLOW_EMPTY        ?= fake.*
export ADDITIONAL_GDS         += $(foreach view,$(VIEWS),$(wildcard $(view)/../final.gds))

# Static drop is judged by sign-off on the real feed points, so the flow's
# own analysis, which feeds every top strap, is not run.
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =
