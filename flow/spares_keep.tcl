# SPARE CLOCK GATES AND FLOPS
# The tree is built and the chains are stitched, so the spare clock gates
# and flops are kept from here on. Each flop must be in a chain and behind
# its own gate, and each gate must hang on a driven clock net.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g\d+_(icg|flop)$} $name -> kind]} { continue }
  if {$kind eq "flop"} {
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in == "NULL"} {
      utl::error FLW 990 "spare flop $name is in no chain"
    }
    set gate [string map {_flop _icg} $name]
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver ne $gate} {
      utl::error FLW 991 "spare flop $name is clocked by '$driver', not $gate"
    }
  } else {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock == "NULL" || ([llength [$clock getBTerms]] == 0 && [llength [$clock getITerms]] < 2)} {
      utl::error FLW 992 "spare clock gate $name hangs on no clock"
    }
  }
  $inst setDoNotTouch 1
  incr kept
}
utl::info FLW 993 "spare clock gates and flops kept: $kept"
