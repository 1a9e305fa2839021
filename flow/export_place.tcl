source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# TIMING AT PLACEMENT
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -corner WC -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report

# LAYOUT FOR SIGN-OFF AND THE EQUIVALENCE CHECK
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v
