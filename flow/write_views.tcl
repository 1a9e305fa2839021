# ONE CORNER
# Each view is written in a session of its own with one corner loaded, since
# with several loaded every view takes the slow clock-to-output.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The SDC copy has no set_driving_cell, which the model would otherwise
# count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# ABSTRACT
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
