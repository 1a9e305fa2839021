# LIBRARIES AND LAYOUT
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Read with the built tree, so that every port delay is written against the
# register clock pin that stands for the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_OUT)
