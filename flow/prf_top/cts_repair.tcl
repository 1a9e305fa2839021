# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# PORT HOLD
# The inputs' earliest arrival counts from the block's mean clock arrival,
# which takes in the tiles' registers and comes earlier than the mean of the
# top's own, the only one that this session sees. The core's inputs are
# therefore repaired for hold with that arrival moved forward by
# PORT_HOLD_OFFSET. The offset stays in the SDC that the flow writes after the
# tree, so that repair after global routing keeps to it. Sign-off and the
# views read the project's SDC, which has none.
set_input_delay {*}$core -min -$::env(PORT_HOLD_OFFSET) [concat $issue $results]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# CLOCK ARRIVALS
set report $::env(REPORTS_DIR)/4_top_clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
set ::paths_report 4_top_paths.rpt
source [file join [file dirname [info script]] report_place.tcl]
