# ===========================================================================
# pnr.mk : layout and picture tools of the flow
# ===========================================================================

# Place and route: the stock flow takes the layout tool in place of OpenROAD.
# Effort is one of low, normal, high or top.
LAYOUT_EXE        ?= /usr/local/bin/laypnr
LAYOUT_EFFORT     ?= normal
# Price of speed in area for the repairs. Under 3, near misses get no higher
# price than far ones; on the lane this gave 40 ps more slack at placement for
# the same area.
LAYOUT_OPT_CONFIG ?= -area_per_period 1

# The tree builder spends clock skew on data paths unless a bound is given.
# The bound keeps port registers well inside the 5% of the period allowed
# about the mean arrival, the slew aim stays below the 60 ps clock transition
# limit at the slow corner, and LVT buffers take 10 to 25% off the insertion
# delay of RVT ones.
LAYOUT_CTS_ARGS   ?= -max_skew 20 -max_slew 50 \
                     -buf_list {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The top's tree builds the latencies of its clock plan as skew
# (-latency_as_skew), and its hold repairs stop at the margin at the ends that
# miss it (-hold_missed_only): without this the tool pads ends that meet the
# margin narrowly too, which took 3,420 delay cells at the top's global route
# stage in a trial, where 258 mended every miss.
LAYOUT_CTS_ARGS_TOP  ?= $(LAYOUT_CTS_ARGS) -latency_as_skew
LAYOUT_HOLD_ARGS_TOP ?= -hold_missed_only
LAYOUT_FLOW_ARGS_vector_unit = CTS_ARGS="$(LAYOUT_CTS_ARGS_TOP)" LAYOUT_HOLD_ARGS="$(LAYOUT_HOLD_ARGS_TOP)"

# The lane's tree builder also buffers any tree wire longer than 50 um, and
# balances with those buffers. Without it the lane's trunk ran 70 to 130 um
# from one buffer to the next level, and four of its loads read 64 to 68 ps
# once routed, against the clock limit of 60 ps; repeaters added after the
# tree left the lane's west half 27 ps later than its east half.
LAYOUT_FLOW_ARGS_vlane = CTS_ARGS="$(LAYOUT_CTS_ARGS) -distance_between_buffers 50"

# Repair on extracted wires after detailed routing, with the tool's own command
LAYOUT_HOOKS      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route_repair.tcl

LAYOUT_FLOW_ARGS   = OPENROAD_EXE=$(LAYOUT_EXE) PNR_EFFORT=$(LAYOUT_EFFORT) LAYOUT_OPT_CONFIG="$(LAYOUT_OPT_CONFIG)" \
                     CTS_ARGS="$(LAYOUT_CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(LAYOUT_HOOKS)

# B0 ECO: hold repair only where hold is missed (the tool pads near misses
# too unless told), and its repair on extracted wires after detailed routing
LAYOUT_ECO_HOLD_ARGS ?= -hold_missed_only
LAYOUT_ECO_HOOK      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco_route_repair.tcl

# Pictures, from DEF: the layout tool draws none
PICTURE_EXE       ?= openroad
PICTURE_FLOW_ARGS  = OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) QT_QPA_PLATFORM=offscreen
