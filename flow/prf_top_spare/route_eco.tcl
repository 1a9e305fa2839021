# PORT PATHS INTO THE TILES
# The inputs that run straight into the tiles (res_data and the controls)
# carry a port buffer and, where the repair after the tree asked for one, a
# hold buffer. That repair works on estimated wires and a hold offset, and
# after routing most of those paths hold far more than the margin. Their
# setup moves with the top's tree against the tiles, so on the routed
# database the RVT buffers of every such path below PORT_SETUP_TARGET_PS
# take their LVT twin, of the same footprint and pins, and any swapped cell
# on a path that then holds less than HOLD_SLACK_MARGIN at either corner is
# put back. Every swap is listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_env_var_if_exists PRE_FINAL_REPORT_TCL

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(PORT_SETUP_TARGET_PS)
set margin $::env(HOLD_SLACK_MARGIN)
proc worst_ps {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set start_setup [worst_ps max]
set start_hold [worst_ps min]
utl::info FLW 950 "port paths start: setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps"

proc lvt_twin {name} {
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} { return "NULL" }
  return [[ord::get_db] findMaster $twin]
}

proc swap_to {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# CANDIDATES
set tile_pins [get_pins -of_objects [get_cells u_tile_*] -filter "direction==input"]
set paths [find_timing_paths -path_delay max -from [all_inputs] -to $tile_pins \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
set swapped [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $swapped $name]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { continue }
    set twin [lvt_twin $master]
    if {$twin eq "NULL"} { continue }
    swap_to $inst $twin
    dict set swapped $name [list $master [$twin getName] $inst]
  }
}
utl::info FLW 951 "port paths below $target ps: [llength $paths], cells set to LVT: [dict size $swapped]"

# PUT BACK
# A swapped cell on any path below the hold margin, at either corner, goes
# back, until none does.
for {set round 1} {$round <= 20} {incr round} {
  set back 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} { continue }
      set name [get_full_name [get_property $pin instance]]
      if {![dict exists $swapped $name]} { continue }
      lassign [dict get $swapped $name] from to inst
      swap_to $inst [$db findMaster $from]
      dict unset swapped $name
      incr back
    }
  }
  utl::info FLW 952 "port paths round $round: worst hold [format %.1f [worst_ps min]] ps, $back cells put back"
  if {$back == 0} { break }
}

set end_setup [worst_ps max]
set end_hold [worst_ps min]
if {$end_hold < min($start_hold, $margin) - 0.5} {
  utl::error FLW 953 "port paths left hold at [format %.1f $end_hold] ps, from [format %.1f $start_hold] ps"
}
set file [open $::env(WORK_HOME)/port_path_swaps.txt w]
dict for {name masters} $swapped {
  puts $file "$name [lindex $masters 0] [lindex $masters 1]"
}
close $file
utl::info FLW 954 "port paths end: [dict size $swapped] cells RVT to LVT, setup [format %.1f $end_setup] ps, hold [format %.1f $end_hold] ps"
if {[dict size $swapped] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
