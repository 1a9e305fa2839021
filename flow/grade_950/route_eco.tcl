# ROUTED LAYOUT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_env_var_if_exists PRE_FINAL_REPORT_TCL

# PARASITICS FROM THE WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# SLVT ON THE LAST FAILING PATHS
# A swap keeps the cell's footprint and pins, so the wires stand as routed.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::slvt_parasitics extracted
source $::env(GRADE_SHARED_DIR)/slvt_swap.tcl
set swapped [slvt_swap $::env(ROUTE_SLVT_MARGIN_PS) $::env(SLVT_ROUNDS) $::env(WORK_HOME)/slvt_route.txt]
report_worst_slack -max
report_worst_slack -min
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
