# SPARE CELLS
# Groups of spare cells on a grid over SPARE_AREA (x0 y0 x1 y1 in um), one
# group in the middle of each grid cell, so that every point of the area
# lies within SPARE_DISTANCE_UM (Manhattan) of a group's centre. A group is one row segment that holds the
# logic cells of SPARE_LOGIC_CELLS, a tie-low and a tie-high cell, a clock
# gate and a scan flop behind it. Every logic input is tied low. Both
# enables of the clock gate are on scan_en, so it is closed in functional
# mode and open in shift. A tie on its enable would do the same, but the
# timer takes a gate whose enable is a constant 0 as closed in shift mode
# too, and the scan path behind its flop then goes untimed in both modes.
# Groups are placed legally and held FIRM, so the later placement works
# around them.
# The flow may source this in a procedure, and the procedures below read these.
global units site_width obstacles
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 980 "no cell $name for the spare groups"
  }
  return $master
}

# CELLS OF A GROUP
set group_cells {}
foreach entry $::env(SPARE_LOGIC_CELLS) {
  lassign [split $entry :] kind cell
  lappend group_cells [list $kind [spare_master $cell]]
}
lappend group_cells [list tielo [spare_master $::env(SPARE_TIE_LOW_CELL)]]
lappend group_cells [list tiehi [spare_master $::env(SPARE_TIE_HIGH_CELL)]]
lappend group_cells [list icg [spare_master $::env(SPARE_GATE_CELL)]]
lappend group_cells [list flop [spare_master $::env(SPARE_FLOP_CELL)]]
set group_width 0
foreach cell $group_cells {
  incr group_width [[lindex $cell 1] getWidth]
}

# GRID
# A point of a grid cell lies at most half its width plus half its height
# from the cell's middle, so the grid takes the fewest groups whose half
# pitches add up to SPARE_DISTANCE_UM or less.
lassign $::env(SPARE_AREA) ax0 ay0 ax1 ay1
set reach $::env(SPARE_DISTANCE_UM)
set width [expr {$ax1 - $ax0}]
set height [expr {$ay1 - $ay0}]
set columns 0
for {set r 1} {$height / $r >= 2 * $reach} {incr r} {}
for {} {$r <= int(ceil($height / 0.27))} {incr r} {
  set c [expr {int(ceil($width / (2 * $reach - $height / $r)))}]
  if {$columns == 0 || $r * $c < $columns * $rows} {
    set columns $c
    set rows $r
  }
  if {$c == 1} { break }
}
set column_pitch [expr {$width / $columns}]
set row_pitch [expr {$height / $rows}]
utl::info FLW 981 "spare grid: $columns x $rows groups, pitch [format %.2f $column_pitch] x [format %.2f $row_pitch] um, at most [format %.2f [expr {($column_pitch + $row_pitch) / 2}]] um from a group"

# OCCUPIED SPANS
# Fixed and firm cells (taps, port buffers, tiles, earlier groups) and
# placement blockages are kept clear. A span is free when it overlaps none.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The row nearest the target, and in it the free span nearest the target,
# searched outward site by site and then in the rows above and below.
proc spare_place {cx cy width} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    lappend candidates [list $distance $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set origin [$box xMin]
    set last [expr {[$box xMax] - $width}]
    set start [expr {$origin + (($cx - $width / 2 - $origin) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {$x < $origin || $x > $last} { continue }
        if {[span_free $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
          return [list $row $x]
        }
      }
    }
  }
  utl::error FLW 982 "no free span of [expr {$width / 1000.0}] um near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] um"
}

# CLOCK DOMAIN OF A FLOP
# The clock pin is traced back through clock gates and buffers to a port.
proc spare_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver == ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# In the tile every group hangs below the tile gate (SPARE_CLOCK_GATE), as a
# row gate does. In the top the groups are shared between clk and fab_clk in
# proportion to their flops, at least one each, and the fabric's are the
# groups nearest the centre of its flops, beside the AHB slave.
proc spare_fabric_groups {points} {
  set counts [dict create clk 0 fab_clk 0]
  set sx 0.0
  set sy 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set port [spare_clock_port [$inst findITerm CLK]]
    if {![dict exists $counts $port]} { continue }
    dict incr counts $port
    if {$port eq "fab_clk"} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set fabric [dict get $counts fab_clk]
  set total [expr {$fabric + [dict get $counts clk]}]
  if {$fabric == 0} {
    utl::error FLW 989 "no fab_clk flops for the spare groups"
  }
  set share [expr {max(1, min([llength $points] - 1, round([llength $points] * $fabric / double($total))))}]
  set cx [expr {$sx / $fabric}]
  set cy [expr {$sy / $fabric}]
  set ranked {}
  foreach point $points {
    lassign $point group x y
    lappend ranked [list $group [expr {abs($x - $cx) + abs($y - $cy)}]]
  }
  set chosen {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$share - 1}]] {
    lappend chosen [lindex $entry 0]
  }
  utl::info FLW 989 "spare groups on fab_clk: $share of [llength $points] ($fabric of $total flops), nearest [format %.1f [expr {$cx / 1000.0}]] [format %.1f [expr {$cy / 1000.0}]] um"
  return $chosen
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 983 "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# GROUPS
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 984 "no net scan_en for the spare clock gates"
}
set points {}
set group 0
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    lappend points [list $group [expr {round(($ax0 + ($c + 0.5) * $column_pitch) * $units)}] \
      [expr {round(($ay0 + ($r + 0.5) * $row_pitch) * $units)}]]
    incr group
  }
}
set fabric_groups {}
if {$::env(SPARE_CLOCK_GATE) eq ""} {
  set fabric_groups [spare_fabric_groups $points]
}

set logic_cells {}
set kept_nets {}
foreach point $points {
  lassign $point group cx cy
  set prefix [format "spare_g%02d" $group]
  lassign [spare_place $cx $cy $group_width] row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]

  if {$::env(SPARE_CLOCK_GATE) ne ""} {
    set domain clk
    set clock_net [[[$block findInst $::env(SPARE_CLOCK_GATE)] findITerm GCLK] getNet]
  } else {
    set domain [expr {[lsearch -exact $fabric_groups $group] >= 0 ? "fab_clk" : "clk"}]
    set clock_net [[$block findBTerm $domain] getNet]
  }
  if {$clock_net == "NULL"} {
    utl::error FLW 985 "$prefix: no clock net for $domain"
  }

  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set gated [odb::dbNet_create $block "${prefix}_gclk"]
  $gated setSigType CLOCK
  lappend kept_nets $low $high

  set kinds [dict create]
  foreach cell $group_cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    dict set kinds $kind $inst
    switch $kind {
      tielo { spare_connect $inst L $low }
      tiehi { spare_connect $inst H $high }
      icg {
        spare_connect $inst CLK $clock_net
        spare_connect $inst ENA $scan_enable
        spare_connect $inst SE $scan_enable
        spare_connect $inst GCLK $gated
      }
      flop {
        spare_connect $inst CLK $gated
        spare_connect $inst D $low
        spare_connect $inst SE $scan_enable
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend logic_cells $inst
      }
    }
  }
  lappend logic_cells [dict get $kinds tielo] [dict get $kinds tiehi]
  lappend obstacles [list [expr {$x - $group_width}] $y $x [expr {$y + $row_height}]]
  utl::info FLW 986 "$prefix: [llength $group_cells] cells at [format %.3f [expr {($x - $group_width) / double($units)}]] [format %.3f [expr {$y / double($units)}]] um, $domain"
}
set group [llength $points]

if {$group != $::env(SPARE_GROUPS)} {
  utl::error FLW 988 "$group spare groups, not SPARE_GROUPS $::env(SPARE_GROUPS)"
}

# SUPPLIES
# The floorplan connected the supplies of the cells that it found, so the
# new cells take the same rules here, before any of them is kept.
global_connect

# KEEPING
# Logic cells and their tie nets are kept from now on. Clock gates and flops
# stay free until the tree is built and the chains are stitched, because the
# tree builder and the stitch cannot connect a kept cell (flow/spares_keep.tcl).
foreach inst $logic_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 987 "spare cells: $group groups of [llength $group_cells] cells, [format %.3f [expr {$group * $group_width * $row_height / double($units * $units)}]] um2"
