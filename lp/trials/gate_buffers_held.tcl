# TRIAL A5: SHARED BUFFERS ABOVE THE TOP'S CLOCK GATES, ARRIVALS HELD
# A hook of the fourth attempt at release 1.3's goal at SS (runs/power_recovery.rst,
# run A5); not part of the release flow.
# The tree builder gives most of the top's clock gates a buffer of their own,
# each sized to tune that gate's arrival: 76 of the 110 gates in release
# 1.3's top, against 20 of 71 in release 1.0's, since the idle
# counters' segment gates sit in groups of four under one leaf net. Each such
# buffer toggles in every cycle at every load (0.17 mW at TT in release 1.3's top,
# with the router's parasitics).
# Under each leaf net, gates whose buffers drive them alone share one buffer
# where their arrivals allow (below), so that each gate keeps its place in
# the tree and its time; the trees' buffers are then sized
# (clock_sizes.tcl beside this file), and setup and hold repaired as in release
# 1.1 (flow/prf_top/cts_repair.tcl). Every change is listed.
set block [ord::get_db_block]

proc drive_strength {master} {
  if {[regexp {^BUFx(\d+)} $master -> strength]} { return $strength }
  return 0
}

# GROUPS
# Buffers on clock nets whose output drives exactly one clock gate's clock
# pin and nothing else, keyed by the net that drives them
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF*_ASAP7_75t_* $master]} { continue }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL"} { continue }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { continue }
  if {[$out_net getSigType] ne "CLOCK" || [llength [$out_net getBTerms]] > 0} { continue }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { continue }
  set load [lindex $loads 0]
  if {![string match ICG* [[[$load getInst] getMaster] getName]]} { continue }
  dict lappend groups [$in_net getName] [list $inst $load [drive_strength $master]]
}

# MERGES
# Under each net, members are taken in order of their gate's arrival; a gate
# joins the current keeper where, with the keeper given the size that suits
# the new load best, every gate of the keeper stays within
# GATE_BUFFER_TOLERANCE_PS of its arrival before the step, at both corners.
# A gate that would not moves back onto its own buffer, which then becomes the
# next keeper. Buffers left without a load are removed.
set tolerance [expr {$::env(GATE_BUFFER_TOLERANCE_PS)}]
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set db [ord::get_db]
proc gate_pin {load} {
  return [get_pins "[[$load getInst] getName]/CLK"]
}
proc gate_arrivals {loads} {
  set values {}
  foreach load $loads {
    set pin [gate_pin $load]
    lappend values [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $values
}
proc worst_shift {now before} {
  set worst 0.0
  foreach a $now b $before { set worst [expr {max($worst, abs($a - $b))}] }
  return $worst
}
# The keeper's size that keeps its gates closest to their arrivals
proc best_size {keeper loads before ladder} {
  set db [ord::get_db]
  set best ""
  set best_shift 1e9
  foreach size $ladder {
    $keeper swapMaster [$db findMaster ${size}_ASAP7_75t_R]
    set shift [worst_shift [gate_arrivals $loads] $before]
    if {$shift < $best_shift} {
      set best $size
      set best_shift $shift
    }
  }
  $keeper swapMaster [$db findMaster ${best}_ASAP7_75t_R]
  return [list $best $best_shift]
}

set log [open $::env(REPORTS_DIR)/4_gate_buffers.txt w]
set removed 0
set kept 0
dict for {net members} $groups {
  if {[llength $members] < 2} { continue }
  # Each member with its gate's arrival before the step
  set timed {}
  foreach member $members {
    lassign $member inst load strength
    set pin [gate_pin $load]
    lappend timed [list $inst $load [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set timed [lsort -real -index 2 $timed]
  set keeper ""
  foreach member $timed {
    lassign $member inst load max min
    if {$keeper eq ""} {
      set keeper $inst
      set keeper_loads [list $load]
      set keeper_before [list $max $min]
      incr kept
      continue
    }
    set keeper_size [regsub {_ASAP7_75t_R$} [[$keeper getMaster] getName] ""]
    set own_net [[$inst findITerm Y] getNet]
    set keeper_net [[$keeper findITerm Y] getNet]
    $load disconnect
    $load connect $keeper_net
    set loads [concat $keeper_loads [list $load]]
    set before [concat $keeper_before [list $max $min]]
    lassign [best_size $keeper $loads $before $ladder] size shift
    if {$shift <= $tolerance} {
      puts $log "$net: [[$load getInst] getName] from [$inst getName] ([[$inst getMaster] getName]) to [$keeper getName] ($keeper_size to $size, gates within [format %.2f $shift] ps)"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $own_net
      set keeper_loads $loads
      set keeper_before $before
      incr removed
    } else {
      $load disconnect
      $load connect $own_net
      $keeper swapMaster [$db findMaster ${keeper_size}_ASAP7_75t_R]
      set keeper $inst
      set keeper_loads [list $load]
      set keeper_before [list $max $min]
      incr kept
    }
  }
}
close $log
if {$removed == 0} {
  utl::error FLW 980 "no buffer above the clock gates was shared"
}
utl::info FLW 981 "$removed buffers above clock gates removed, their gates moved onto others under the same nets within $tolerance ps of their arrivals"
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_sizes.tcl]
estimate_parasitics -placement

source $::env(TOP_CTS_REPAIR_TCL)
