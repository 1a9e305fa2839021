# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# CLOCK ARRIVALS
set report $::env(REPORTS_DIR)/4_top_clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
set ::paths_report 4_top_paths.rpt
source [file join [file dirname [info script]] report_place.tcl]
