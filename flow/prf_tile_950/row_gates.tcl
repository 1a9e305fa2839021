# ROW GATES DRIVE THEIR FLOPS
# The buffer that the tree puts after each row gate is taken out and the gate
# upsized, so that the row's clock leads its flops by one gate delay. The row
# enables arrive late in the cycle, and the lead comes off their setup time.
set block [ord::get_db_block]
set row_master [[ord::get_db] findMaster $::env(ROW_GATE_CELL)]
set buffers {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match *u_row_gate.u_icg [$inst getName]]} { continue }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] != $inst} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match clkbuf* [[lindex $loads 0] getName]]} {
    lappend buffers [[lindex $loads 0] getName]
  }
  $inst swapMaster $row_master
  incr gates
}
if {$gates == 0} {
  utl::error FLW 952 "no row gate found"
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}
utl::info FLW 953 "$gates row gates set to $::env(ROW_GATE_CELL), [llength $buffers] tree buffers after them removed"
