# CONGESTION MAP
# The router's database can't be read here, so the placed DEF is routed
# globally again with the same layers and adjustments, and the heat map of
# that route is drawn over the placement. Heat maps need the GUI, which runs
# offscreen.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $::env(PICTURE_LAYERS) -clock $::env(PICTURE_LAYERS)
source $::env(PICTURE_ROUTE_TCL)
global_route -allow_congestion -congestion_iterations 20 -verbose

gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [ord::get_die_area]
save_image -area $die -resolution 0.1 $::env(PICTURE_PNG)
exit
