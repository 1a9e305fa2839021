# SPARE GATES ON THE LEAVES
# The tree builder balances each spare gate's one-flop branch against the
# rest of its tree and gives it buffers of its own, which toggle in every
# cycle for a gate that is closed in functional mode. Each spare gate moves
# to the nearest leaf net of its own clock that drives function flops, and
# the buffers left without a load are removed. The spare flops' arrival is
# then the leaf's, which only a fix that uses one of them needs to time.
set block [ord::get_db_block]

proc spare_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAF NETS
# A net driven by a clock buffer that clocks at least one function flop
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
              && ![string match spare_* [$inst getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} { continue }
  lassign [spare_centre $driver] x y
  lappend leaves [list $net $x $y [spare_port $net]]
}

# MOVE AND PRUNE
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
set moved 0
set removed 0
foreach gate $gates {
  set clock [[$gate findITerm CLK] getNet]
  set port [spare_port $clock]
  if {$port eq ""} {
    utl::error FLW 940 "[$gate getName] hangs on no clock port"
  }
  lassign [spare_centre $gate] gx gy
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y leaf_port
    if {$leaf_port ne $port} { continue }
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no leaf of $port for [$gate getName]"
  }
  if {$best eq $clock} { continue }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $best
  incr moved

  # Buffers of the old branch that now drive nothing
  set net $clock
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} { break }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
utl::info FLW 942 "spare gates moved to leaf nets: $moved, buffers removed: $removed"
