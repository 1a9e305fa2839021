# SPARE FLOPS AT THE CHAIN TAILS
# The stitch puts the spare flops among the function flops. A spare flop
# takes no clock in functional mode, so a function flop behind it would have
# an untimed scan input and a register that the equivalence check can't
# decide. Each chain therefore keeps its own spare flops, moved to its tail
# in nearest-neighbour order from its last function flop, and the chain
# report is written again.
set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_path]
set header [gets $report]
set chains [dict create]
while {[gets $report line] >= 0} {
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $report

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set report [open $report_path w]
puts $report $header
foreach chain [lsort -integer [dict keys $chains]] {
  set function {}
  set spares {}
  foreach name [dict get $chains $chain] {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst == "NULL"} {
      utl::error FLW 994 "chain $chain: no flop $name"
    }
    if {[regexp {^spare_g\d+_flop$} $name]} {
      lappend spares $inst
    } else {
      lappend function $inst
    }
  }
  if {[llength $function] == 0} {
    utl::error FLW 995 "chain $chain holds spare flops only"
  }

  # Nearest neighbour from the last function flop
  set order $function
  set last [lindex $function end]
  while {[llength $spares] > 0} {
    lassign [spare_centre $last] lx ly
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $spares]} {incr i} {
      lassign [spare_centre [lindex $spares $i]] sx sy
      set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set last [lindex $spares $best]
    lappend order $last
    set spares [lreplace $spares $best $best]
    incr moved
  }

  # Stitch again in the new order
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  $scan_out connect $net
}
close $report
utl::info FLW 996 "spare flops moved to the chain tails: $moved"
