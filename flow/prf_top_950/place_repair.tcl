# CELLS FOR THE REPAIR
# The detailed placement step sets no dont-use list, and the repair below
# would then take SLVT cells that no query chose.
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR AS FOR RELEASE 1.1
source $::env(RELEASE_LEVEL_DIR)/place_repair.tcl
