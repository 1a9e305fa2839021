# TRIAL A4: SHARED BUFFERS ABOVE THE TOP'S CLOCK GATES
# A hook of the fourth attempt at release 1.3's goal at SS (runs/power_recovery.rst,
# run A4); not part of the release flow. The tree builder gives most of the
# top's clock gates a buffer of their own, each sized to tune that gate's
# arrival: 76 of the 110 gates in release 1.3's top. Under each net, the gates
# of the buffers that drive one gate alone move onto the strongest of those
# buffers and the others go; setup and hold are then repaired as in release
# 1.1 (TOP_CTS_REPAIR_TCL, flow/prf_top/cts_repair.tcl). Every merge is listed.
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
set log [open $::env(REPORTS_DIR)/4_gate_buffers.txt w]
set removed 0
set kept 0
dict for {net members} $groups {
  if {[llength $members] < 2} { continue }
  set members [lsort -integer -decreasing -index 2 $members]
  set keeper [lindex [lindex $members 0] 0]
  set keeper_net [[$keeper findITerm Y] getNet]
  incr kept
  foreach member [lrange $members 1 end] {
    lassign $member inst load strength
    set old_net [[$inst findITerm Y] getNet]
    puts $log "$net: [[$load getInst] getName] from [$inst getName] ([[$inst getMaster] getName]) to [$keeper getName] ([[$keeper getMaster] getName])"
    $load disconnect
    $load connect $keeper_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    incr removed
  }
}
close $log
if {$removed == 0} {
  utl::error FLW 980 "no buffer above the clock gates was shared"
}
utl::info FLW 981 "$removed buffers above clock gates removed, their gates moved onto $kept buffers under the same nets"
estimate_parasitics -placement

source $::env(TOP_CTS_REPAIR_TCL)
