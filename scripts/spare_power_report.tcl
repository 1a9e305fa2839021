source [file join [file dirname [info script]] power_report.tcl]

# SPARE TIES
# The tie-high of each spare group drives a net that no cell reads until a
# change takes it, and the extraction leaves such a net out. Its driver is
# listed as unread, as an output without a net is.
foreach pin [get_pins -quiet -hierarchical -filter "direction==output" *spare_g*_tiehi/H] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        puts "UNREAD [get_full_name $pin]"
    }
}
