# SETUP REPAIR
# Hold waits for the clock tree. Pins and logic are kept as they are, which
# leaves the netlist close to synthesis for the equivalence check.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] report_place.tcl]
