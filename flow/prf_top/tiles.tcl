# TILE COLUMN
# Tile t sits t pitches north of tile 0, every copy in R0.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(TILE_ORIGIN) origin_x origin_y
set pitch $::env(TILE_PITCH)

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "prf_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 731 "[llength $tiles] instances of prf_tile, expected 8"
}

foreach inst $tiles {
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 732 "tile [$inst getName] has no index in its name"
  }
  set x [expr {round($origin_x * $units)}]
  set y [expr {round(($origin_y + $index * $pitch) * $units)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ROUTING BLOCKAGES
# The tiles route on M1 to M5, so the top crosses them only on M6 and M7. A
# band as deep as the pins stays open along each edge for the pin drops. M5
# is left to the tile's own obstruction, because a blockage there would also
# keep the grid's vias off the tile's supply pins.
set pin_band [expr {round(0.3 * $units)}]
set tech [ord::get_db_tech]
foreach inst $tiles {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $pin_band}] [expr {[$box yMin] + $pin_band}] \
      [expr {[$box xMax] - $pin_band}] [expr {[$box yMax] - $pin_band}]
  }
}
utl::info FLW 733 "placed [llength $tiles] tiles at a pitch of $pitch um"
