# PORT BUFFERS
# Every result and operand bit gets one buffer in the strip beside the
# column, in the row level with its pin. They are fixed and kept from repair,
# so that placement and sizing leave the short straight runs as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master == "NULL"} {
  utl::error FLW 751 "no buffer cell $::env(PORT_BUFFER_CELL)"
}
set buffer_width [$buffer_master getWidth]
set tile_master [$db findMaster prf_tile]

# STRIP ROWS
# A row segment west of the tiles belongs to the west strip and one east of
# them to the east strip. The taps already placed at their ends are taken.
set column_west ""
set column_east ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tile_master} {
    set box [$inst getBBox]
    if {$column_west == "" || [$box xMin] < $column_west} {
      set column_west [$box xMin]
    }
    if {$column_east == "" || [$box xMax] > $column_east} {
      set column_east [$box xMax]
    }
  }
}
set rows [dict create west {} east {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_west} {
    dict lappend rows west $row
  } elseif {[$box xMin] >= $column_east} {
    dict lappend rows east $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first free site of a row that holds one more buffer, or -1
proc free_site {row} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [$box xMin]
  set spans {}
  if {[dict exists $::taken [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $::taken [$box yMin]]]
  }
  foreach span $spans {
    lassign $span low high
    if {$high <= $x || $low >= [$box xMax]} {
      continue
    }
    if {$low >= $x + $::buffer_width} {
      break
    }
    set x [expr {[$box xMin] + (($high - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  if {$x + $::buffer_width > [$box xMax]} {
    return -1
  }
  return $x
}

# The row nearest to y with room, and the site in it
proc nearest_room {side y} {
  set distances {}
  foreach row [dict get $::rows $side] {
    set box [$row getBBox]
    lappend distances [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $distances] {
    set row [lindex $entry 1]
    set x [free_site $row]
    if {$x >= 0} {
      return [list $row $x]
    }
  }
  utl::error FLW 752 "the $side strip is full"
}

set ::buffer_width $buffer_width
set ::rows $rows
set ::taken $taken

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match res_data* $name]} {
    set side west
  } elseif {[string match opd_data* $name]} {
    set side east
  } else {
    continue
  }

  # Split the port net: the port keeps its net and the buffer, and the tile
  # pin moves to a new net on the other side of the buffer.
  set port_net [$bterm getNet]
  regsub -all {[][]} $name {_} base
  set inner_net [odb::dbNet_create $block "${base}buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[string trimright $base _]"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {$side == "west"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }

  # Place it in the row level with the pin
  set pin_box [$bterm getBBox]
  lassign [nearest_room $side [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] row x
  set y [[$row getBBox] yMin]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  dict lappend ::taken $y [list $x [expr {$x + $buffer_width}]]
  incr count
}
if {$count != 2048} {
  utl::error FLW 753 "$count port buffers placed, expected 2048"
}

# STRIP KEEP-OUTS
# The strips beside the tiles hold the port buffers. The keep-outs are soft,
# because the buffers and taps already in them are fixed cells.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tile_master} {
    set box [$inst getBBox]
    [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]] setSoft
    [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]] setSoft
  }
}
utl::info FLW 754 "placed $count port buffers"
