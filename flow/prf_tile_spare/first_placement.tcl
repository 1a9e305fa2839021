# FIRST PLACEMENT
# Placed once, untimed, as for the chains. The spare groups then take their
# places by the grid, the chains are stitched with the spare flops in them
# (flow/scan_stitch.tcl), and the spare flops go to the chain tails
# (flow/spare_chains.tcl).
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
source $::env(RELEASE_FLOW_DIR)/spares.tcl
source $::env(RELEASE_FLOW_DIR)/scan_stitch.tcl
source $::env(RELEASE_FLOW_DIR)/spare_chains.tcl
