set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}

# The flow's list bars the clock-gate cells, which only the RTL places here.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# SOURCES
set blackbox_args {}
foreach module [split [string trim [lindex [array get ::env SYNTH_BLACKBOXES] 1]]] {
  lappend blackbox_args -blackbox $module
}
read_rtl -top $top {*}$blackbox_args {*}$::env(SYNTH_RTL_FILES)

# REGISTERS
# Registers keep their names and stay, also constant or equal ones, so that
# sign-off can pair them with the RTL and the scan chains hold every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATES
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $gates

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.txt

write_netlist $out/$top.v
