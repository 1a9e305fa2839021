# TRUNK LAYERS
# The trunks cross the tiles, so they keep to the layers above the tiles'
# own. Buffers added later pass the range on to the nets that they drive.
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $::trunk_nets]
