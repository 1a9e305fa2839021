# PINS
source $::env(GRADE_PINS_TCL)

# CELLS FOR THE FLOORPLAN'S REPAIR
# The floorplan repairs timing before any stage sets the dont-use list, and
# its threshold swaps would then take SLVT cells that no query chose.
set_dont_use $::env(DONT_USE_CELLS)
