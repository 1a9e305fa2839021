# REPAIR AS FOR RELEASE 1.1
source $::env(RELEASE_LEVEL_DIR)/cts_repair.tcl

# SLVT ON FAILING PATHS
# SLVT is barred from the flow's own repair and used only here.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::slvt_parasitics -placement
source $::env(GRADE_SHARED_DIR)/slvt_swap.tcl
slvt_swap $::env(SLVT_MARGIN_PS) $::env(SLVT_ROUNDS) $::env(WORK_HOME)/slvt_cts.txt
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set ::paths_report 4_top_paths_slvt.rpt
source $::env(RELEASE_LEVEL_DIR)/report_place.tcl
