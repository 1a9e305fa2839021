# ROW GATES ON THE WRITE-ENABLE PATHS
# The write enables from wr_valid must reach a row gate's enable before its
# clock, which leads the row's flops by the gate's and its buffer's delay.
# The LVT gate needs 14 to 16 ps less enable setup at SS than the RVT one at
# the same slews, but its clock pin draws more power in every cycle, so only
# the row gates whose enable has less than ROW_GATE_SLACK_PS of setup slack,
# with the tree above the gates built, take ROW_GATE_CELL.
set block [ord::get_db_block]
set row_master [[ord::get_db] findMaster $::env(ROW_GATE_CELL)]
set gates 0
set swapped 0
foreach inst [$block getInsts] {
  if {![string match *u_row_gate.u_icg [$inst getName]]} { continue }
  incr gates
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  if {$slack < $::env(ROW_GATE_SLACK_PS)} {
    $inst swapMaster $row_master
    incr swapped
  }
}
if {$gates != $::env(REGISTER_COUNT)} {
  utl::error FLW 968 "$gates row gates, not $::env(REGISTER_COUNT)"
}
estimate_parasitics -placement
utl::info FLW 969 "$swapped of $gates row gates set to $::env(ROW_GATE_CELL), their enables within $::env(ROW_GATE_SLACK_PS) ps of a setup miss"
