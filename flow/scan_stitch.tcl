# FIRST PLACEMENT
# The pins are fixed from the floorplan, so the flow's placement without pins
# is skipped. Place once here, untimed, to stitch the chains by location.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] != "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  utl::error FLW 711 "nothing to stitch: $chains scan inputs, [llength $flops] scan flops"
}

# Serpentine by row, first down one half of a strip and then up the other.
proc serpentine {flops row_height downward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# CHAINS
# Chain c takes the c-th quarter of the flops from the west, so every chain
# holds the same count within one flop.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance; each flop shifts SI to QN, so the data inverts at every flop"

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $row_height 1] \
                    [serpentine [lrange $strip $half end] $row_height 0]]

  # A chain must not end on the first stage of a synchronizer.
  if {[string match *stage1* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low until the chain is stitched.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net != "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  utl::info FLW 712 "scan chain $chain: [llength $order] flops"
}
close $report
