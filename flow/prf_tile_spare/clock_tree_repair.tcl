# The tree above the gates is built for power as in release 1.4, the spare
# clock gates and flops are then kept, and timing is repaired with release
# 1.1's step after the tree (flow/clock_tree_repair.tcl).
if {$::env(UPPER_TREE_COLUMNS) > 0} {
  source $::env(HOOK_DIR)/upper_tree.tcl
}
if {$::env(ROW_GATE_CELL) ne ""} {
  source $::env(RELEASE_FLOW_DIR)/prf_tile_r96/row_gates.tcl
}
source $::env(RELEASE_FLOW_DIR)/spares_keep.tcl
source $::env(RELEASE_FLOW_DIR)/clock_tree_repair.tcl
