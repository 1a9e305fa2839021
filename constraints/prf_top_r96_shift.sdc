# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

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
set fabric [at_mean_arrival fab_clk]
set tester_delay [expr {0.4 * 10000}]

# SCAN CHAINS
# Chains 36 and 37 hold the fabric-clock flops, and the others shift on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports $core_scan_in] [get_ports {scan_en rst_n iss_* res_*}]]
set core_outputs [concat [get_ports $core_scan_out] [get_ports opd_*]]
set fabric_inputs [get_ports {scan_in[36] scan_in[37] ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set fabric_outputs [get_ports {scan_out[36] scan_out[37] ahb_hreadyout ahb_hrdata* ahb_hresp}]

# CORE PORTS
set_input_delay {*}$core -max $tester_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
set_input_delay {*}$fabric -max $tester_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max $tester_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# FABRIC TO CORE CROSSINGS
# The shift clocks stay asynchronous, so each crossing keeps its functional bound of one core period. Hold is cut on each because the two flops resolve the arrival.

# GATE_FORCE enters the core domain through a two-flop synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_gate_control.u_force_sync.stage1*]
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_gate_control.u_force_sync.stage1*]

# The snapshot request toggle enters through a two-flop synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_snapshot_core.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_snapshot_core.u_request_sync.stage1*]

# The registered fabric reset reaches the core side of the handshake through two flops
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_snapshot_core.u_reset_sync.stage1*]
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_snapshot_core.u_reset_sync.stage1*]

# CORE TO FABRIC CROSSINGS
# The same bound of one core period serves here, and hold is cut on each for the same reason.

# The snapshot acknowledge toggle enters the fabric domain through two flops
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ahb_slave.u_ack_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ahb_slave.u_ack_sync.stage1*]

# The registered core reset reaches STATUS.CORE_RESET through two fabric flops
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ahb_slave.u_status_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ahb_slave.u_status_sync.stage1*]

# The counter copy and its core-in-reset bit are held from before the acknowledge toggles, and the fabric side takes them two fabric edges later at the earliest. One core period therefore leaves them settled, and their hold is cut because the capture waits for the synchronized acknowledge.
set held_copy [get_cells {u_snapshot_core.g_hold*hold_q* u_snapshot_core.ack_core_reset*}]
set_max_delay 1176 -ignore_clock_latency -from $held_copy -to [get_clocks fab_clk]
set_false_path -hold -from $held_copy -to [get_clocks fab_clk]
