# ===========================================================================
# pnr.mk : layout and picture tools of the flow
# ===========================================================================

# Place and route: the stock flow takes the layout tool in place of OpenROAD.
# Effort is one of low, normal, high or top.
LAYOUT_EXE        ?= /usr/local/bin/laypnr
LAYOUT_EFFORT     ?= normal
LAYOUT_FLOW_ARGS   = OPENROAD_EXE=$(LAYOUT_EXE) PNR_EFFORT=$(LAYOUT_EFFORT)

# Pictures, from DEF: the layout tool draws none
PICTURE_EXE       ?= openroad
PICTURE_FLOW_ARGS  = OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) QT_QPA_PLATFORM=offscreen
