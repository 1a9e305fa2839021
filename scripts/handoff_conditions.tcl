# LIBRARIES AND NETLIST
# The top's routed netlist is linked with the tile's Liberty view, so that
# every tile pin is a leaf pin with a slew and a load of its own. Flat
# timing has no vertex on a hierarchical pin.
foreach liberty $::env(CONDITIONS_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CONDITIONS_NETLIST)
link_design $::env(CONDITIONS_TOP)

# CONSTRAINTS AND PARASITICS
# The level's own SDC with its driving cells and loads, as the top is signed off
set ::clock_tree_built 1
read_sdc $::env(CONDITIONS_SDC)
read_spef $::env(CONDITIONS_SPEF)
report_parasitic_annotation

# SLEWS AND LOADS
proc slew_pair {object} {
    set late [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
    set early [expr {min([get_property $object slew_min_rise], [get_property $object slew_min_fall])}]
    return [format "%.2f %.2f" $late $early]
}

# A pin that never switches (tied, or held by case analysis) has no arrival
# and is listed apart. A driver's load is its net's capacitance less the
# driver's own pin, since a timer adds that pin back to whatever load is set
# on the port.
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(CONDITIONS_BLOCK)" *]] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        puts "UNCONNECTED $name"
        continue
    }
    if {[string match -nocase *inf* [get_property $pin arrival_max]]} {
        puts "PIN $::env(CONDITIONS_BLOCK) constant $name"
    } elseif {[get_property $pin is_clock]} {
        puts "PIN $::env(CONDITIONS_BLOCK) clock $name [slew_pair $pin]"
    } elseif {[get_property $pin direction] eq "input"} {
        puts "PIN $::env(CONDITIONS_BLOCK) input $name [slew_pair $pin]"
    } else {
        set own [get_property [get_property $pin liberty_port] capacitance]
        set load [expr {[get_property $net capacitance] - $own}]
        puts [format "PIN %s output %s %.3f %.3f" $::env(CONDITIONS_BLOCK) $name $load $load]
    }
    incr count
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set kind [expr {$name in $clock_ports ? "clock" : "input"}]
    puts "PIN $::env(CONDITIONS_TOP) $kind $name [slew_pair $port]"
    incr count
}
puts "PINS $count"
