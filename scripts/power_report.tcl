# LIBRARIES AND NETLISTS
# The router's database needs the cells' LEF before a netlist, and keeps the
# tile boundaries for read_spef -path only with link_design -hier. The timer
# reads no LEF and keeps the hierarchy anyway.
set database [info exists ::env(POWER_LEF)]
if {$database} {
    foreach lef $::env(POWER_LEF) {
        read_lef $lef
    }
}
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
    puts "LIBERTY $liberty"
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {$database} {
    link_design -hier prf_top
} else {
    link_design prf_top
}

# CONSTRAINTS
# The routed clock tree is timed as built, so the constraints take their
# propagated-clock branch.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
foreach tile $::env(POWER_TILES) {
    read_spef -path $tile $::env(POWER_TILE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
puts "SPEF $::env(POWER_TILE_SPEF) $::env(POWER_TOP_SPEF)"
report_parasitic_annotation -report_unannotated

# An input that no cell reads has no wire, and an extraction can leave its
# net out. The same holds for a cell output that drives no net, such as that
# of a dead gate that an ECO keeps. The report allows a missing net only for
# these.
foreach port [get_ports -filter "direction==input"] {
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        puts "UNREAD [get_full_name $port]"
    }
}
foreach pin [get_pins -quiet -filter "direction==output" */*] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
        puts "UNREAD [get_full_name $pin]"
    }
}

# DELAYS
# For a delay-annotated simulation the script writes the delays of the same
# corner and parasitics, and reports no power.
if {[info exists ::env(POWER_SDF)]} {
    write_sdf -divider / -digits 4 -include_typ $::env(POWER_SDF)
    exit
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 6

# POWER BY CELL
report_power -instances [get_cells -hierarchical -filter "is_hierarchical==false" *] -digits 6
