# CONTROL REGION
# Every cell of the synthesized top goes into the region north of tile 7.
# Nets that already span the column would otherwise let the placer spread
# the tag bank and compare logic into the channels at no cost in wire. Cells
# that repair adds later stay free, so repeaters can sit along the column.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(CONTROL_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block control]
odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
  [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $region addInst $inst
    incr count
  }
}
utl::info FLW 771 "$count cells in the control region"
