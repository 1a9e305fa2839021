# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival at the registers, which the
# SDC can only take once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
