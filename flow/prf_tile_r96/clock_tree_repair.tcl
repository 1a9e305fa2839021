# The tree above the gates is built for power, the row gates on the
# write-enable paths take the LVT cell, and timing is then repaired with
# release 1.1's step after the tree (flow/clock_tree_repair.tcl).
if {$::env(UPPER_TREE_COLUMNS) > 0} {
  source $::env(HOOK_DIR)/upper_tree.tcl
}
if {$::env(ROW_GATE_CELL) ne ""} {
  source $::env(HOOK_DIR)/row_gates.tcl
}
source $::env(RELEASE_FLOW_DIR)/clock_tree_repair.tcl
