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
# The routed trees are timed as built, and scan_en is held low as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# PARASITICS
# The hierarchical link makes each copy of the tile a module of its own
# (prf_tile, prf_tile_u_tile_1, ...).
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
report_parasitic_annotation

# SLACK
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# TIGHTEST BUDGETS
# res_valid reaches the row-gate enables of tile 0, the far end of the
# column, and the selects reach its bypass muxes in the same cycle.
report_checks -path_delay max -from [get_ports res_valid*] -through [get_pins u_tile_0/wr_valid*] -digits 1
report_checks -path_delay max -through [get_pins u_tile_0/byp_sel*] -digits 1

# PORT REGISTERS
# A register on a port path is one that a functional input reaches, or that
# reaches an output. Each one's late clock arrival is held against the mean
# of them all, across both levels.
proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            dict set found [get_full_name $cell]/CLK 1
        }
    }
    return [dict keys $found]
}

foreach {clock ports} {clk {iss_* res_* opd_* rst_n} fab_clk {ahb_* fab_rst_n}} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
    set arrivals {}
    foreach pin [clock_pins $pins] {
        report_arrival -digits 3 [get_pins $pin] > $::env(FLAT_SCRATCH)
        set handle [open $::env(FLAT_SCRATCH)]
        set report [read $handle]
        close $handle
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            error "no clock arrival read at $pin"
        }
        dict set arrivals $pin $late
    }
    if {[dict size $arrivals] == 0} {
        error "no port register found on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin late} $arrivals {
        if {abs($late - $mean) > $worst} {
            set worst [expr {abs($late - $mean)}]
            set worst_pin $pin
        }
    }
    set period [get_property [get_clocks $clock] period]
    puts [format "FLAT port_registers %s count %d mean %.1f worst %.1f period %.1f at %s" \
        $clock [dict size $arrivals] $mean $worst $period $worst_pin]
}
