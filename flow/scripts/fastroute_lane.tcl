# ===========================================================================
# fastroute_lane.tcl : lane global-route layers and capacity
# ===========================================================================

# M2 and M3 keep a quarter of their tracks for pin access. M4 to M6 reach
# no cell pins, so only a tenth is held back there; over the register files
# M6 is the one horizontal layer left to the bank buses.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
