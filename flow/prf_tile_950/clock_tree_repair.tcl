# ROW GATES
set ::clock_tree_built 1
source $::env(GRADE_DIR)/row_gates.tcl
detailed_placement

# CONSTRAINTS WITH THE TREE
read_sdc $::env(TILE_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement

# SLVT ON FAILING PATHS
# SLVT is barred from the flow's own repair and used only here.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::slvt_parasitics -placement
source $::env(GRADE_SHARED_DIR)/slvt_swap.tcl
slvt_swap $::env(SLVT_MARGIN_PS) $::env(SLVT_ROUNDS) $::env(WORK_HOME)/slvt_cts.txt
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
