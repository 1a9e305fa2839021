# The GUI stops at an error and waits, so the script exits with an error
# of its own instead.
if {[catch {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # GLOBAL ROUTE
  # The router's global route can't be loaded here (its segments miss pins
  # by OpenROAD's count), so the same database is routed globally again with
  # the flow's layers and adjustments.
  source $::env(PICTURE_ROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 20 -verbose

  # HEAT MAP
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$::env(PICTURE_CONGESTION_LAYER) != ""} {
    gui::set_heatmap Routing Layer $::env(PICTURE_CONGESTION_LAYER)
  }
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $::env(PICTURE_CSV)
  save_image -area [ord::get_die_area] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} message]} {
  puts stderr $message
  exit 1
}
exit
