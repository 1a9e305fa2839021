# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND LOWER STRAPS
# Rails on M1 and M2 serve the control region, the channels and the strips,
# and M5 straps lift them up. The tiles block M5 straps of the top over them.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# STRAPS OVER THE TILES
# M6 crosses the tiles' M5 supply pins and M7 runs along the column. The M7
# pitch leaves room for the trunks to the tiles.
# The M6 pitch is a ninth of the tile pitch, and each VDD and VSS pair sits
# in the middle of a channel. A pair that lay over a tile's north edge took
# the access to the pins below it and left the router jogs that break M5's
# rectangle rule.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($units)}]
set tile_height [expr {[[[ord::get_db] findMaster prf_tile] getHeight] / double($units)}]
set m6_pitch [expr {$::env(TILE_PITCH) / 9.0}]
set channel_middle [expr {[lindex $::env(TILE_ORIGIN) 1] + $tile_height + ($::env(TILE_PITCH) - $tile_height) / 2}]
set m6_offset [expr {fmod($channel_middle - 0.192 - $core_y0, $m6_pitch)}] ;# VSS centre 0.384 um above VDD
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 \
  -pitch [format %.3f $m6_pitch] -offset [format %.3f $m6_offset]
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M5 M6}
# The default via array between M6 and M7 spaces its cuts 34 nm apart, and
# the rules want 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# MESH UNDER THE BUMPS
# M9 is cut into 2 um straps, the widest that the deck allows, with VDD and
# VSS alternating at a pitch that divides the bump pitch. Every pad then
# covers four straps of each net, and the sources lie along its own net's four.
# M8 links them at a coarser pitch down to M7. Both layers carry only the grid.
set block [ord::get_db_block]
set core_x0 [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set mesh_width $::env(MESH_WIDTH)
set mesh_pitch $::env(MESH_PITCH)
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch - $mesh_width}] \
  -pitch [expr {2 * $mesh_pitch}] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -starts_with POWER \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {fmod($::env(MESH_FIRST_VDD) - $core_x0, $mesh_pitch)}]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The tiles' supply pins are their M5 straps, reached by vias from the M6
# straps of the top.
define_pdn_grid -macro -cells prf_tile -voltage_domains CORE -name tiles
add_pdn_connect -grid tiles -layers {M5 M6}
