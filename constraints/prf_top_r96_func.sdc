# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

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
set fabric [at_mean_arrival fab_clk]

# ISSUE AND CORE RESET
set issue [get_ports {iss_* rst_n}]
set_input_delay {*}$core -max 590 $issue
set_input_delay {*}$core -min 0 $issue

# RESULTS
set results [get_ports res_*]
set_input_delay {*}$core -max 420 $results
set_input_delay {*}$core -min 0 $results

# OPERANDS
set operands [get_ports opd_*]
set_output_delay {*}$core -max 530 $operands
set_output_delay {*}$core -min 0 $operands

# AHB SLAVE AND FABRIC RESET
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# Chains 36 and 37 hold the fabric-clock flops, and the others shift on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[36] scan_in[37]}]
set fabric_scan_out [get_ports {scan_out[36] scan_out[37]}]

set_input_delay {*}$core -max [expr {0.4 * 1176}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max [expr {0.4 * 1176}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.4 * 2500}] $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_input_delay {*}$fabric -max [expr {0.4 * 2500}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max [expr {0.4 * 2500}] $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# Free scan_en in the flow
if {[info exists ::env(SCAN_EN_FREE)]} {
    # scan_en has a delay on each clock only so that the flow times it into the flops of both. A fab_clk launch through scan_en into a clk flop exists in no mode, so that pairing is cut.
    set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks clk]
    # A clk launch through scan_en into a fab_clk flop is cut for the same reason
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
    # scan_en is constant in func, and its setup is timed in shift at 10 ns. Setup from it is cut here so that repair does not build its tree to the 1176 ps period, and its hold stays timed.
    set_false_path -setup -from [get_ports scan_en]
}

# FABRIC TO CORE CROSSINGS
# Each bound is one core period, which keeps the override within its stated latency of the second or third clk edge. Hold is cut on each because the two flops resolve the arrival.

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
