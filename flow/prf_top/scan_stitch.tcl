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

# CLOCK OF EACH FLOP
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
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

set domains [dict create clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 761 "flop [$inst getName] is clocked from '$port', not clk or fab_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# Each clock domain has its own chains, and chain k of a domain takes the
# k-th slice of its flops from the west, so the chains of a domain hold the
# same count within one flop.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance; each flop shifts SI to QN, so the data inverts at every flop"

foreach {domain chains} [list clk $::env(SCAN_CORE_CHAINS) fab_clk $::env(SCAN_FABRIC_CHAINS)] {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set count [llength $flops]
  set total [llength $chains]
  if {$count < 2 * $total} {
    utl::error FLW 762 "$count flops on $domain for $total chains"
  }
  for {set slice 0} {$slice < $total} {incr slice} {
    set chain [lindex $chains $slice]
    set first [expr {$slice * $count / $total}]
    set last [expr {($slice + 1) * $count / $total - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $row_height 1] \
                      [serpentine [lrange $strip $half end] $row_height 0]]

    # A chain must not end on the first stage of a synchronizer, so the last
    # other flop moves to the end.
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      if {![string match *stage1* [[lindex $order $k 0] getName]]} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 763 "chain $chain holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 764 "no port pair for chain $chain"
    }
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
    utl::info FLW 765 "scan chain $chain ($domain): [llength $order] flops"
  }
}
close $report
