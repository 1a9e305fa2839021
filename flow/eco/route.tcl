foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_ROUTED_NETS)]
set routed_nets [split [string trim [read $file]] "\n"]
close $file
set routed [dict create]
foreach name $routed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  dict set routed $name $net
}

# ECO REGION
# The pins of the routed nets, with a margin for detours. Held wiring that
# crosses it stays as special boxes, and the rest is dropped from this
# session, which only routes the changed nets.
set margin [expr {int($::env(ECO_REGION_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set region_x1 1e12
set region_y1 1e12
set region_x2 -1e12
set region_y2 -1e12
dict for {name net} $routed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set region_x1 [expr {min($region_x1, [$box xMin])}]
    set region_y1 [expr {min($region_y1, [$box yMin])}]
    set region_x2 [expr {max($region_x2, [$box xMax])}]
    set region_y2 [expr {max($region_y2, [$box yMax])}]
  }
}
set region_x1 [expr {$region_x1 - $margin}]
set region_y1 [expr {$region_y1 - $margin}]
set region_x2 [expr {$region_x2 + $margin}]
set region_y2 [expr {$region_y2 + $margin}]
puts [format "region %.3f %.3f %.3f %.3f" {*}[lmap value [list $region_x1 $region_y1 $region_x2 $region_y2] \
  {expr {$value / double([$block getDbUnitsPerMicron])}}]]

# HELD NETS
# Every other signal net becomes special, with its wiring as special boxes,
# so that the router keeps clear of it and cannot move it.
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire "NULL"
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape xMax] < $region_x1 || [$shape xMin] > $region_x2 || [$shape yMax] < $region_y1 || [$shape yMin] > $region_y2} {
        continue
      }
      if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, special boxes in the region: $boxes"

# ROUTING
# The changed nets stay on M2 to M5, under the trunks and the grid.
source $::env(ECO_LAYER_ADJUSTMENTS)
set_routing_layers -signal M2-M5
global_route -guide_file $::env(ECO_GUIDES) -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(ECO_ROUTE_DRC) \
  -droute_end_iter 64 -verbose 1
check_antennas -verbose

write_def $::env(ECO_ROUTE_DEF)
