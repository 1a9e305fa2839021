# CONTROL PORT BUFFERS
# Every port that has no buffer yet gets one at its pin. The data ports have
# theirs in the strips, and each clock gets the root of its tree. The buffers
# are kept from repair, which would otherwise take them out again.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CONTROL_PORT_BUFFER_CELL)]
if {$buffer_master == "NULL"} {
  utl::error FLW 791 "no buffer cell $::env(CONTROL_PORT_BUFFER_CELL)"
}
set core [$block getCoreArea]
set half_width [expr {[$buffer_master getWidth] / 2}]
set half_height [expr {[$buffer_master getHeight] / 2}]

set count 0
set unread 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {[string match res_data* $name] || [string match opd_data* $name] ||
      [$bterm getSigType] != "SIGNAL" || $name == "clk" || $name == "fab_clk" || $port_net == "NULL"} {
    continue
  }

  # An input that no cell reads is left without a buffer, which would drive nothing
  if {[$bterm getIoType] == "INPUT"} {
    set loads 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr unread
      continue
    }
  }

  # Split the port net as the data ports are split: the port keeps its net
  # and the buffer, and every other pin moves to the new net.
  regsub -all {[][]} $name {_} base
  set base [string trimright $base _]
  set inner_net [odb::dbNet_create $block "${base}_port"]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$base"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] == "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }

  # At the pin, pulled inside the core; detailed placement makes it legal
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $x)) - $half_width}]
  set y [expr {max([$core yMin] + $half_height, min([$core yMax] - $half_height, $y)) - $half_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr count
}
utl::info FLW 792 "placed $count buffers at control ports, none at $unread unread inputs"
