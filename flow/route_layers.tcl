# LAYER ADJUSTMENTS
# Horizontal tracks are the scarce ones in this tile, so M2 and M4 hold back
# fewer of their tracks than the vertical layers do.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
