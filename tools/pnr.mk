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
LAYOUT_FLOW_ARGS   = OPENROAD_EXE=$(LAYOUT_EXE) PNR_EFFORT=$(LAYOUT_EFFORT) LAYOUT_OPT_CONFIG="$(LAYOUT_OPT_CONFIG)"

# Pictures, from DEF: the layout tool draws none
PICTURE_EXE       ?= openroad
PICTURE_FLOW_ARGS  = OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) QT_QPA_PLATFORM=offscreen
