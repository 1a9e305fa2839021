# Worst setup paths of a layout stage at SS, counted by the kind of endpoint.
# Run in the flow's session: GRADE_STAGE names the database (4_cts, 5_route),
# GRADE_SDC the level's functional constraints read again with the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRADE_STAGE).odb $::env(GRADE_STAGE).sdc
if {$::env(GRADE_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $::env(GRADE_SDC)
}
set_wire_rc -clock -layer M5
if {[string match 5_* $::env(GRADE_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

proc kind {pin} {
  foreach {pattern name} {
    *u_row_gate*ENA row_gate_enable *u_operand_gate*ENA operand_gate_enable *u_tile_gate*ENA tile_gate_enable
    *u_group_gate*ENA group_gate_enable *ENA other_gate_enable
    *operand_q* operand_flops *row_q* row_flops *address_q* address_flops
    u_tag_bank* tag_bank u_bypass* bypass_select u_issue* issue u_write_control* write_control
    u_ahb* ahb u_snapshot* snapshot u_idle* idle_counters u_gate_control* gate_control
    u_tile_* tile_inputs
  } {
    if {[string match $pattern $pin]} { return $name }
  }
  if {[string first / $pin] < 0} { return "port $pin" }
  return other
}

set counts [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set k [kind $pin]
  if {[regexp {^port (\S+?)(\[|$)} $k -> base]} { set k "port $base" }
  set slack [get_property $path slack]
  if {![dict exists $counts $k]} {
    dict set counts $k [list 0 $slack $pin [get_full_name [get_property $path startpoint]]]
  }
  lassign [dict get $counts $k] n worst wpin wstart
  dict set counts $k [list [expr {$n + 1}] $worst $wpin $wstart]
}
puts "GRADE failing endpoints by kind: count, worst slack (ps), endpoint, startpoint"
dict for {k v} $counts {
  lassign $v n worst wpin wstart
  puts [format "GRADE %-22s %6d %8.1f  %s  from %s" $k $n $worst $wpin $wstart]
}
set shown [dict create]
foreach path $paths {
  set k [kind [get_full_name [get_property $path endpoint]]]
  if {[dict exists $shown $k]} { continue }
  dict set shown $k 1
  puts "\n### worst path to $k"
  report_checks -path_delay max -through [get_property $path endpoint] -fields {slew cap fanout} -digits 1
}
