# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# AFTER THE CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Shift holds scan_en high, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tester_delay [expr {0.4 * 10000}]

# EVERY PORT
set inputs [get_ports {scan_en scan_in* tile_en meta rd_en* rd_preg* byp_sel* opd_en* res_int* wr_en* wr_preg* wr_valid* res_data*}]
set_input_delay {*}$core -max $tester_delay $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {scan_out* opd_data*}]
set_output_delay {*}$core -max $tester_delay $outputs
set_output_delay {*}$core -min 0 $outputs
