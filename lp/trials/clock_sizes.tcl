# TRIAL: CLOCK BUFFERS SIZED FOR POWER, ARRIVALS HELD
# Sourced after the merges in runs A4b and A5 of the fourth attempt at
# release 1.3's goal at SS (runs/power_recovery.rst); not part of the release flow.
# The tree builder sizes the top's clock buffers with room to spare: in release
# 1.3's top after the merges of run A4, 23 of the buffers of clk were BUFx10 to BUFx24 with a
# fanout of three or less, and a buffer's own power grows with its size
# (3.5 uW for a BUFx12f, 1.0 uW for a BUFx3 at SS in the half-load run).
# Clock power is drawn in every cycle at every load. Each buffer of the top's
# trees (clk and fab_clk, above and below the top's gates) takes the smallest
# buffer that keeps every clock pin of the level within CLOCK_SIZE_TOLERANCE_PS
# of its arrival before the step, at both corners, and its own output slew
# within CLOCK_SIZE_SLEW_PS (or within its slew before, where that was
# higher). The largest buffers are tried first, and each buffer stops at the
# first size that fails. Every change is listed.
set block [ord::get_db_block]
set db [ord::get_db]
set tolerance [expr {$::env(CLOCK_SIZE_TOLERANCE_PS)}]
set slew_limit [expr {$::env(CLOCK_SIZE_SLEW_PS)}]
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# TREES
# From each clock port through buffers and clock gates; every other pin that
# a clock net reaches is a sink whose arrival is held.
set buffers {}
set sinks {}
set seen [dict create]
foreach port {clk fab_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 985 "no clock port $port" }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_R$} $master -> size] && $pin eq "A"} {
        lappend buffers [list $inst $size]
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend sinks [get_pins "[$inst getName]/CLK"]
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend nets $gated }
      } else {
        lappend sinks [get_pins "[$inst getName]/$pin"]
      }
    }
  }
}
# Pins that no clock reaches in this session are left out.
set timed {}
foreach pin $sinks {
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {[string is double -strict $max] && [string is double -strict $min] && abs($max) < 1e6 && abs($min) < 1e6} {
    lappend timed $pin
  }
}
if {[llength $timed] < [llength $sinks] / 2} {
  utl::error FLW 989 "clock sizing: only [llength $timed] of [llength $sinks] clock pins have arrivals"
}
set sinks $timed
utl::info FLW 986 "clock sizing: [llength $buffers] buffers, [llength $sinks] clock pins held"

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $values
}
proc within {now before tolerance} {
  foreach a $now b $before {
    if {abs($a - $b) > $tolerance} { return 0 }
  }
  return 1
}
proc output_slew {inst} {
  return [get_property [get_pins "[$inst getName]/Y"] slew_max_rise]
}

set before [arrivals $sinks]
set buffers [lsort -decreasing -command {apply {{a b} {
  set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  expr {[lsearch $order [lindex $a 1]] - [lsearch $order [lindex $b 1]]}
}}} $buffers]

set log [open $::env(REPORTS_DIR)/4_clock_sizes.txt w]
set changed 0
foreach entry $buffers {
  lassign $entry inst size
  set start [lsearch $ladder $size]
  if {$start <= 0} { continue }
  set slew_cap [expr {max($slew_limit, [output_slew $inst])}]
  set best $size
  for {set i [expr {$start - 1}]} {$i >= 0} {incr i -1} {
    set try [lindex $ladder $i]
    set master [$db findMaster ${try}_ASAP7_75t_R]
    if {$master eq "NULL"} { utl::error FLW 987 "no master ${try}_ASAP7_75t_R" }
    $inst swapMaster $master
    if {[output_slew $inst] <= $slew_cap && [within [arrivals $sinks] $before $tolerance]} {
      set best $try
    } else {
      $inst swapMaster [$db findMaster ${best}_ASAP7_75t_R]
      break
    }
  }
  if {$best ne $size} {
    puts $log "[$inst getName] $size $best"
    incr changed
  }
}
close $log
set worst 0.0
foreach a [arrivals $sinks] b $before {
  set worst [expr {max($worst, abs($a - $b))}]
}
utl::info FLW 988 "clock sizing: $changed of [llength $buffers] buffers made smaller, clock pins within [format %.2f $worst] ps of their arrivals"
