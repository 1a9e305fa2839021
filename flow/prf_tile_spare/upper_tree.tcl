# TREE ABOVE THE GATES
# The tree from the tile gate to the row gates, one a register, the 16 port gates and the spare gates
# toggles in every cycle with any read or write, at half load as at full
# load. At 112 registers the stock tree drove these 128 gate pins through 30
# buffers, most of them BUFx12 to BUFx24, whose own power was 44% of the tree's. Here that
# tree is taken out and built again: the gates are grouped by place into
# groups of equal count, one UPPER_TREE_BUFFER drives each group from its
# centre, and the tile gate (UPPER_TREE_GATE_CELL), through an optional root
# buffer (UPPER_TREE_ROOT_BUFFER), drives those buffers. The
# trees below the gates are the tree builder's, unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
set tile_gate [$block findInst u_tile_gate.u_icg]
if {$tile_gate == "NULL"} {
  utl::error FLW 960 "no tile gate u_tile_gate.u_icg"
}
set root_net [[$tile_gate findITerm GCLK] getNet]

# The buffers between the tile gate and the gates, and the gates' clock pins
proc upper_tree_walk {net} {
  upvar buffers buffers pins pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers [$inst getName]
      upper_tree_walk [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend pins [$inst getName]
    } else {
      utl::error FLW 961 "[$inst getName] ($master) is on the tree above the gates"
    }
  }
}
set buffers {}
set pins {}
upper_tree_walk $root_net
# The spare clock gates hang below the tile gate beside the row and port gates.
set spare_gates 0
foreach name $pins {
  if {[regexp {^spare_g\d+_icg$} $name]} { incr spare_gates }
}
set gate_count [expr {$::env(REGISTER_COUNT) + 16 + $::env(SPARE_GROUPS)}]
if {[llength $pins] != $gate_count || $spare_gates != $::env(SPARE_GROUPS)} {
  utl::error FLW 962 "[llength $pins] gates below the tile gate ($spare_gates spare), not $gate_count"
}
utl::info FLW 963 "tree above the gates before: [llength $buffers] buffers for [llength $pins] gates"
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}
set root_net [[$tile_gate findITerm GCLK] getNet]
$tile_gate swapMaster [$db findMaster $::env(UPPER_TREE_GATE_CELL)]

# TREES BELOW THE GATES
# The tree builder balanced the trees below the gates against its own tree
# above them, and gave a few gates two buffer levels to make up a shorter
# path above. With the new tree above, those gates' flops come late. Each
# gate whose tree below has more than one level gets one LOWER_TREE_BUFFER
# at the centre of its flops instead, as the other gates have.
set flattened 0
foreach name $pins {
  set gate [$block findInst $name]
  set gclk [[$gate findITerm GCLK] getNet]
  set below {}
  set deep 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    lappend below [$inst getName]
    foreach next [[[$inst findITerm Y] getNet] getITerms] {
      if {[$next isOutputSignal]} { continue }
      set load [$next getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        set deep 1
        lappend below [$load getName]
      }
    }
  }
  if {!$deep} { continue }
  remove_buffers {*}[get_cells $below]
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lappend sinks $iterm
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(LOWER_TREE_BUFFER)] "lower_tree_buffer_$flattened"]
  set net [odb::dbNet_create $block "lower_tree_net_$flattened"]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gclk
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($sx / [llength $sinks])}] [expr {int($sy / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 977 "$name: [llength $below] buffers below it replaced by one for [llength $sinks] flops"
  incr flattened
}

# BUFFERS BELOW THE ROW GATES
# A row gate's clock leads its flops by the gate's and its buffer's delay,
# and that lead comes off the setup of the gate's enable, whose path from
# wr_valid is the tile's tightest. The buffer below each row gate is set to
# LOWER_TREE_ROW_BUFFER, whose shorter delay lets the row gates keep the RVT
# cell, whose clock pin draws less power in every cycle than the LVT one.
if {$::env(LOWER_TREE_ROW_BUFFER) ne ""} {
  set row_buffer [$db findMaster $::env(LOWER_TREE_ROW_BUFFER)]
  set resized 0
  foreach name $pins {
    if {![string match *u_row_gate.u_icg $name]} { continue }
    set gclk [[[$block findInst $name] findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $row_buffer
        incr resized
      }
    }
  }
  utl::info FLW 979 "$resized buffers below the row gates set to $::env(LOWER_TREE_ROW_BUFFER)"
}

# GROUPS
# The gates are split by place into UPPER_TREE_COLUMNS columns of equal count
# (by x), and each column into UPPER_TREE_ROWS groups of equal count (by y),
# so that every group buffer drives the same number of gate pins and the
# group delays match.
set points {}
foreach name $pins {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend points [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set columns $::env(UPPER_TREE_COLUMNS)
set rows $::env(UPPER_TREE_ROWS)
set groups [expr {$columns * $rows}]
set points [lsort -real -index 1 [lsort -index 0 $points]]
set count [llength $points]
set g 0
set centres {}
for {set c 0} {$c < $columns} {incr c} {
  set column [lrange $points [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
  set column [lsort -real -index 2 $column]
  set size [llength $column]
  for {set r 0} {$r < $rows} {incr r} {
    set members($g) [lrange $column [expr {$r * $size / $rows}] [expr {($r + 1) * $size / $rows - 1}]]
    set sx 0.0
    set sy 0.0
    foreach point $members($g) {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    set n [llength $members($g)]
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    incr g
  }
}

# ROOT
# An optional buffer beside the tile gate drives the group buffers, so that
# the tile gate's own drive does not set the slew of the trunk.
if {$::env(UPPER_TREE_ROOT_BUFFER) != ""} {
  set root [odb::dbInst_create $block [$db findMaster $::env(UPPER_TREE_ROOT_BUFFER)] "upper_tree_root"]
  set trunk [odb::dbNet_create $block "upper_tree_trunk"]
  $trunk setSigType CLOCK
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $trunk
  set box [$tile_gate getBBox]
  $root setLocation [$box xMax] [$box yMin]
  $root setPlacementStatus PLACED
  set root_net $trunk
}

# BUFFERS
set master [$db findMaster $::env(UPPER_TREE_BUFFER)]
for {set g 0} {$g < $groups} {incr g} {
  if {![info exists members($g)]} { continue }
  lassign [lindex $centres $g] cx cy
  set buffer [odb::dbInst_create $block $master "upper_tree_buffer_$g"]
  set net [odb::dbNet_create $block "upper_tree_net_$g"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  foreach point $members($g) {
    set iterm [[$block findInst [lindex $point 0]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 964 "upper tree group $g: [llength $members($g)] gates, buffer at [format %.1f [expr {$cx / 1000.0}]] [format %.1f [expr {$cy / 1000.0}]] um"
}
detailed_placement

# BALANCE
# The groups' wires differ, so equal buffers give the gates different clock
# arrivals. With the SDC read as after the tree, the slowest group's buffer
# is upsized, or where it is the largest the fastest group's is downsized,
# until the groups' latest arrivals at their gates lie within
# UPPER_TREE_SPREAD_PS. The rounds are fixed, so the result repeats.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set sizes $::env(UPPER_TREE_SIZES)
proc upper_tree_arrivals {groups} {
  upvar members members
  set arrivals {}
  for {set g 0} {$g < $groups} {incr g} {
    set latest 0.0
    foreach point $members($g) {
      set arrival [get_property [get_pins "[lindex $point 0]/CLK"] arrival_max_rise]
      if {$arrival > $latest} { set latest $arrival }
    }
    lappend arrivals $latest
  }
  return $arrivals
}
proc upper_tree_masters {groups} {
  set masters {}
  for {set g 0} {$g < $groups} {incr g} {
    lappend masters [[[[ord::get_db_block] findInst "upper_tree_buffer_$g"] getMaster] getName]
  }
  return $masters
}
set best_spread 1e9
set best_masters [upper_tree_masters $groups]
for {set round 0} {$round < 24} {incr round} {
  set arrivals [upper_tree_arrivals $groups]
  set order [lsort -real -indices $arrivals]
  set fastest [lindex $order 0]
  set slowest [lindex $order end]
  set spread [expr {[lindex $arrivals $slowest] - [lindex $arrivals $fastest]}]
  utl::info FLW 966 "upper tree round $round: arrivals [format %.1f [lindex $arrivals $fastest]] to [format %.1f [lindex $arrivals $slowest]] ps"
  if {$spread < $best_spread - 0.05} {
    set best_spread $spread
    set best_masters [upper_tree_masters $groups]
  }
  if {$spread <= $::env(UPPER_TREE_SPREAD_PS)} { break }
  set inst [$block findInst "upper_tree_buffer_$slowest"]
  set index [lsearch $sizes [[$inst getMaster] getName]]
  if {$index < [llength $sizes] - 1} {
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
  } else {
    set inst [$block findInst "upper_tree_buffer_$fastest"]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$index <= 0} { break }
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$index - 1}]]]
  }
  estimate_parasitics -placement
}
# The sizes with the smallest spread seen
for {set g 0} {$g < $groups} {incr g} {
  [$block findInst "upper_tree_buffer_$g"] swapMaster [$db findMaster [lindex $best_masters $g]]
}
estimate_parasitics -placement
utl::info FLW 966 "upper tree: smallest spread [format %.1f $best_spread] ps"
detailed_placement
set chosen {}
for {set g 0} {$g < $groups} {incr g} {
  lappend chosen [[[$block findInst "upper_tree_buffer_$g"] getMaster] getName]
}
utl::info FLW 967 "upper tree group buffers: $chosen"
utl::info FLW 965 "tree above the gates after: $groups buffers ($::env(UPPER_TREE_BUFFER)), root \"$::env(UPPER_TREE_ROOT_BUFFER)\", tile gate $::env(UPPER_TREE_GATE_CELL)"
