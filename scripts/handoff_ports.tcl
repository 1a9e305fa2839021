# Times every signal port of a block, either flat (its routed netlists and
# parasitics) or through its Liberty view in a harness, under the same
# conditions, and prints the worst setup and hold slack of each edge.
#
# ARCS_KIND   flat or view
# ARCS_LEF, ARCS_LIBERTY               kit views (and, for view, the block's Liberty)
# ARCS_NETLISTS, ARCS_TOP              netlists to read and the module to link
# ARCS_SPEF                            for flat: pairs of instance path (or -) and SPEF
# ARCS_SDC                             flat: the mode's SDC without driving cells;
#                                      view: its clocks and derates, and its case analysis if given
# ARCS_CLOCKS                          pairs of clock and port patterns, first match wins
# ARCS_SLEW, ARCS_LOAD                 slew on every input and clock port (ps), load on every output (fF)
# ARCS_SLEWS, ARCS_LOADS               if set, every pair of the two lists in turn, each after a CONDITION line

foreach lef $::env(ARCS_LEF) {
    read_lef $lef
}
foreach liberty $::env(ARCS_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(ARCS_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(ARCS_TOP)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PARASITICS
if {$::env(ARCS_KIND) eq "flat"} {
    foreach {path spef} $::env(ARCS_SPEF) {
        if {$path eq "-"} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    report_parasitic_annotation
} elseif {$::env(ARCS_KIND) ne "view"} {
    error "ARCS_KIND must be flat or view, not $::env(ARCS_KIND)"
}

# PORT CONDITIONS
# Every port is timed from or to its clock port's edge: no port delay, a
# fixed slew and load, and no uncertainty, as a Liberty arc carries none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set_input_transition $::env(ARCS_SLEW) [get_ports $clock_ports]

set timed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set clocks {}
    foreach {clock patterns} $::env(ARCS_CLOCKS) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend clocks $clock
            }
        }
        if {[llength $clocks] > 0} {
            break
        }
    }
    if {[llength $clocks] == 0} {
        error "no clock for port $name"
    }
    set direction [get_property $port direction]
    foreach clock {clk fab_clk} {
        if {[llength [get_clocks -quiet $clock]] > 0} {
            if {$direction eq "input"} {
                unset_input_delay -clock $clock $port
            } else {
                unset_output_delay -clock $clock $port
            }
        }
    }
    foreach clock $clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock -add_delay $port
        } else {
            set_output_delay 0 -clock $clock -add_delay $port
        }
    }
    if {$direction eq "input"} {
        set_input_transition $::env(ARCS_SLEW) $port
    } else {
        set_load $::env(ARCS_LOAD) $port
    }
    lappend timed $port $name $direction [join $clocks ,]
}

# SLACKS
proc slack_of {port property} {
    set value [get_property $port $property]
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

proc report_ports {timed} {
    foreach {port name direction clocks} $timed {
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend slacks [slack_of $port $property]
        }
        puts "PORT $name $direction $clocks [join $slacks { }]"
    }
    puts "PORTS [expr {[llength $timed] / 4}]"
}

report_checks -path_delay max -group_path_count 1 -format end
if {![info exists ::env(ARCS_SLEWS)]} {
    report_ports $timed
} else {
    # Each pair is set again on every port and timed in this session, so
    # the netlists and parasitics are read once for all of them.
    set inputs [get_ports $clock_ports]
    set outputs {}
    foreach {port name direction clocks} $timed {
        if {$direction eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    foreach slew $::env(ARCS_SLEWS) {
        foreach load $::env(ARCS_LOADS) {
            set_input_transition $slew $inputs
            set_load $load $outputs
            puts "CONDITION $slew $load"
            report_ports $timed
        }
    }
}
