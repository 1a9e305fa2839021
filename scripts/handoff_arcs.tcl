# LIBRARIES AND NETLISTS
foreach lef $::env(ARCS_LEF) {
    read_lef $lef
}
foreach liberty $::env(ARCS_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(ARCS_TILE_NETLIST)
read_verilog $::env(ARCS_TOP_NETLIST)
link_design -hier prf_top

# CONSTRAINTS
# As for the top's Liberty views: the functional SDC without its driving
# cells, the built trees, and no source latency.
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_clock_latency -source 0 [all_clocks]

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
    read_spef -path [get_full_name $tile] $::env(ARCS_TILE_SPEF)
}
read_spef $::env(ARCS_TOP_SPEF)
report_parasitic_annotation

# SAMPLE CONDITIONS
# The uncertainty is left out, since a Liberty arc carries none. Each sample
# port is timed from or to the clock port edge itself.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $::env(ARCS_SLEW) [get_ports {clk fab_clk}]

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

foreach {port clock} $::env(ARCS_SAMPLES) {
    set pin [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $pin direction] eq "input"} {
        unset_input_delay -clock $clock $pin
        set_input_delay 0 -clock $clock $pin
        set_input_transition $::env(ARCS_SLEW) $pin
        foreach edge {rise fall} {
            set late [worst_slack -${edge}_from $pin -path_delay max]
            set early [worst_slack -${edge}_from $pin -path_delay min]
            puts "ARCS $port $clock $edge setup $late hold $early period $period"
        }
    } else {
        unset_output_delay -clock $clock $pin
        set_output_delay 0 -clock $clock $pin
        set_load $::env(ARCS_LOAD) $pin
        set launch [all_registers -clock $clock -clock_pins]
        report_net -digits 3 [get_nets -of_objects $pin] > $::env(ARCS_SCRATCH)
        set handle [open $::env(ARCS_SCRATCH)]
        set report [read $handle]
        close $handle
        if {![regexp {Wire capacitance: ([-0-9.]+)} $report -> wire]} {
            error "no wire capacitance read for $port"
        }
        puts "ARCS_WIRE $port $wire"
        foreach edge {rise fall} {
            set late [worst_slack -from $launch -${edge}_to $pin -path_delay max]
            set early [worst_slack -from $launch -${edge}_to $pin -path_delay min]
            puts "ARCS $port $clock $edge late $late early $early period $period"
        }
    }
}
