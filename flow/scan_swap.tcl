# SCAN SWAP
# The kit's scan flops have QN only, like the plain flops that synthesis maps
# to, so each DFFHQNx<n> becomes SDFHx<n> under its own name. scan_replace is
# not used because it crashes on this platform.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 701 "no net scan_en to drive the scan enables"
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set name [$inst getName]
  regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    utl::error FLW 702 "no scan flop $scan_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set remaining 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDFL* $master]} {
    incr remaining
    utl::warn FLW 703 "flop [$inst getName] ($master) has no scan twin"
  }
}
if {$remaining > 0} {
  utl::error FLW 704 "$remaining flops are not scan flops"
}
utl::info FLW 705 "scan swap: [llength $plain_flops] flops"
