# ONE CORNER, FLAT
# The top's timing model is written from the routed netlists of the top and
# of every tile, each with its own parasitics, in a session with one corner
# loaded. Written over the tiles' own timing models instead, the model lost
# the resistive shielding of the nets across each tile's edge, which the
# tile's lumped pin capacitance can't hold: operand clock-to-output arcs
# came out up to 2.2 ps late at SS against flat timing, which is optimistic
# for hold at the chip.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design -hier prf_top

set tiles 0
foreach {path spef} $::env(VIEW_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
    incr tiles
  }
}
if {$tiles != 8} {
  error "parasitics for $tiles tiles, expected 8"
}
report_parasitic_annotation

# The SDC copy has no set_driving_cell, which the model would otherwise
# count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
