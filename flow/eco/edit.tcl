read_db $::env(ECO_START_DB)
source $::env(ECO_CHANGE)
set db [ord::get_db]
set block [ord::get_db_block]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# START CELLS
# Every cell of the frozen layout is locked, so that only new cells move.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# NEW NETS AND CELLS
foreach name $eco_new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}
foreach cell $eco_new_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $connections {
    [$inst findITerm $pin] connect [find_net $block $net_name]
  }
}

# RECONNECTED PINS
# A port buffer is dont_touch, which is lifted for the reconnection only.
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $block $net_name]
  $inst setDoNotTouch $kept
}

# REMOVED CELLS
set dead_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend dead_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $dead_nets {
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0} {
    error "net [$net getName] of a removed cell is still connected"
  }
  odb::dbNet_destroy $net
}

global_connect

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the cells on its nets, new cells
# counted once placed, and the detailed placer then finds free sites near it.
set new_insts {}
foreach cell $eco_new_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# A new cell joins the placement region that holds its start point, as the
# synthesized cells around it did, since the placer keeps other cells out.
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}

# Fillers give way within a window around the new cells, and the gaps are
# filled again once the new nets are routed.
set margin [expr {int($::env(ECO_FILL_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set fillers_removed {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x1 && [$other_box xMin] < $x2 && [$other_box yMax] > $y1 && [$other_box yMin] < $y2} {
      lappend fillers_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
puts "fillers removed: [llength $fillers_removed]"

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Start cells are written back with their own status.
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# WIRING OF TOUCHED NETS
# New nets have none yet. Nets whose pins changed lose their wiring and are
# routed again with the new ones. A net left with its driver alone, the
# output of a dead gate that stays, is removed with its wiring.
set touched $eco_new_nets
foreach name $eco_touched_nets {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "net $name is left with one pin and is removed"
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    continue
  }
  lappend touched $name
}

set file [open $::env(ECO_ROUTED_NETS) w]
puts $file [join $touched "\n"]
close $file

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
