# LIBRARIES AND NETLISTS
foreach lef $::env(FLAT_LEF) {
    read_lef $lef
}
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier prf_top

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# PARASITICS
set tiles {}
foreach cell [get_cells *] {
    if {[string match prf_tile* [get_property $cell ref_name]] && ![string match */* [get_full_name $cell]]} {
        lappend tiles $cell
    }
}
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# PORT SLACK
# The worst path from the inputs and to the outputs of the group, for setup and hold.
set inputs [get_ports -filter "direction == input" $::env(PORT_PATTERN)]
set outputs [get_ports -filter "direction == output" $::env(PORT_PATTERN)]
foreach {check delay} {setup max hold min} {
    foreach {side option ports} [list inputs -from $inputs outputs -to $outputs] {
        set path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
            error "no $check path $option the $side"
        }
        puts [format "PORTS %s %s %s %.1f ps %s" $side $check $::env(PORT_CORNER) \
            [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
    }
}
