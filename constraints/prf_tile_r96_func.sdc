# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]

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
# Functional timing holds scan_en low, since shift is its own mode. The flow exports SCAN_EN_FREE to leave it free, so that shift paths get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# NORTH CONTROLS
# Top flops drive these down the column, and tile 0 is about 380 um away.
set north [get_ports {tile_en meta rd_en* rd_preg* byp_sel* opd_en* res_int* wr_en* wr_preg*}]
set_input_delay {*}$core -max 450 $north
set_input_delay {*}$core -min 0 $north

# WRITE VALID
# res_valid passes the port buffer and the reset gate in the top before the column trunk. Release 1.3 measured it at the tiles' pins 698 ps after the mean register clock at SS, on a column 21 um longer, and gave the tile 60 ps of the 780 ps budget for the row gates' enables.
set_input_delay {*}$core -max 720 [get_ports wr_valid*]
set_input_delay {*}$core -min 0 [get_ports wr_valid*]

# RESULTS
set_input_delay {*}$core -max 480 [get_ports res_data*]
set_input_delay {*}$core -min 0 [get_ports res_data*]

# OPERANDS
set_output_delay {*}$core -max 590 [get_ports opd_data*]
set_output_delay {*}$core -min 0 [get_ports opd_data*]

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.4 * 1176}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.4 * 1176}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
