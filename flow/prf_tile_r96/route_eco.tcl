# LEAKAGE RECOVERY ON THE ROUTED LAYOUT
# Leakage is the same at every load, so each microwatt of it taken off lowers
# the half-load ratio. LVT cells whose paths keep setup margin take the RVT
# cell of the same footprint and pins, so the wires stand as routed. The
# stage runs on the routed database with extracted parasitics; clock cells,
# flops and clock gates keep their flavour, except the row gates, which the
# tree step set to LVT for their enables' setup: a row gate whose enable
# keeps the margin goes back to RVT, whose clock pin draws less power in
# every cycle. A batch of cells is swapped, and
# cells on any path that then falls below RECOVERY_SETUP_FLOOR_PS are put
# back, until none does. Downsizing is not done: it saves power that follows
# traffic, which raises the ratio. Every swap is listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_env_var_if_exists PRE_FINAL_REPORT_TCL

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef

set margin [expr {$::env(RECOVERY_CANDIDATE_SLACK_PS)}]
set block [ord::get_db_block]
set db [ord::get_db]
# Slack in ps, and leakage at SS in uW from the power report of the slow corner
proc worst_ps {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
proc leakage_uw {} {
  sta::redirect_string_begin
  report_power -corner WC
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $text -> watts]} {
    utl::error FLW 975 "no total in the power report"
  }
  return [expr {$watts * 1e6}]
}
set start_setup [worst_ps max]
set start_hold [worst_ps min]
set start_leakage [leakage_uw]
# The floor is the setting, or the slack before the stage where that is lower.
set floor [expr {min($::env(RECOVERY_SETUP_FLOOR_PS), $start_setup)}]
set port_floor [expr {$::env(RECOVERY_PORT_FLOOR_PS)}]
utl::info FLW 970 "recovery start: setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps, leakage at SS [format %.2f $start_leakage] uW, floor [format %.1f $floor] ps"

# The database escapes brackets in instance names and the timer does not, so
# swaps are keyed by the timer's name and keep the database's.
proc swap_key {name} {
  return [string map {\\ ""} $name]
}

proc rvt_twin {name} {
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} { return "NULL" }
  return [[ord::get_db] findMaster $twin]
}

# CANDIDATES
# LVT logic cells whose worst setup slack through their output is at least
# the candidate margin, most slack first.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} { continue }
  # Row gates take part: their enable's slack stands for the cell's.
  set row_gate [string match *u_row_gate.u_icg [$inst getName]]
  if {([string match ICG* $name] && !$row_gate) || [string match DFF* $name] || [string match SDF* $name]} { continue }
  set twin [rvt_twin $name]
  if {$twin == "NULL"} { continue }
  set clock 0
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "CLOCK" && !$row_gate} { set clock 1 }
    if {$row_gate} {
      if {[[$iterm getMTerm] getName] eq "ENA"} {
        set worst [get_property [get_pins "[$inst getName]/ENA"] slack_max]
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack < $worst} { set worst $slack }
    }
  }
  if {$clock || $worst < $margin} { continue }
  lappend candidates [list [swap_key [$inst getName]] $worst $name [$twin getName] [$inst getName]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 971 "recovery candidates: [llength $candidates] LVT cells with at least $margin ps"

# SWAP AND PUT BACK
set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate key slack from to inst_name
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $to]
  $inst setDoNotTouch $kept
  dict set swapped $key [list $from $to $inst_name]
}
proc put_back {key} {
  upvar swapped swapped
  if {![dict exists $swapped $key]} { return 0 }
  lassign [dict get $swapped $key] from to inst_name
  set inst [[ord::get_db_block] findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $from]
  $inst setDoNotTouch $kept
  dict unset swapped $key
  return 1
}
proc settle {floor port_floor pass} {
  upvar swapped swapped
  for {set round 1} {$round <= 50} {incr round} {
    set worst [worst_ps max]
    set back 0
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]
    # Paths from and to the ports keep the port floor, since the level above
    # may clock this block's registers up to its port-register window away
    # from its own.
    # The write enables' paths into the row gates are tight by design and
    # keep the general floor, as in every release: the tile's budget for
    # wr_valid is its own.
    if {$port_floor > $floor} {
      foreach path [concat \
        [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_floor] \
        [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_floor]] {
        if {![string match *u_row_gate.u_icg/ENA [get_full_name [get_property $path endpoint]]]} {
          lappend paths $path
        }
      }
    }
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        # The cell on the path, and the swapped loads of the nets that the
        # path drives, whose pins load it
        set names [list [get_full_name [get_property $pin instance]]]
        if {[get_property $pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
            lappend names [get_full_name [get_property $load instance]]
          }
        }
        foreach name $names {
          incr back [put_back $name]
        }
      }
    }
    utl::info FLW 972 "recovery pass $pass round $round: worst setup [format %.1f $worst] ps, $back cells put back"
    if {$back == 0} { break }
  }
}
settle $floor $port_floor 1

set end_setup [worst_ps max]
set end_hold [worst_ps min]
set end_leakage [leakage_uw]
# A swapped cell can still slow a path that neither runs through it nor
# drives it, through the slew that it passes on; up to half a picosecond of
# that is taken.
if {$end_setup < $floor - 0.5} {
  utl::error FLW 973 "recovery left setup at [format %.1f $end_setup] ps, below its floor of $floor ps"
}
set file [open $::env(WORK_HOME)/recovery_swaps.txt w]
dict for {name masters} $swapped {
  puts $file "$name [lindex $masters 0] [lindex $masters 1]"
}
set gates_back 0
dict for {name masters} $swapped {
  if {[string match *u_row_gate.u_icg $name]} { incr gates_back }
}
close $file
if {$end_hold < $start_hold - 0.5} {
  utl::error FLW 976 "recovery lowered hold from [format %.1f $start_hold] to [format %.1f $end_hold] ps"
}
utl::info FLW 974 "recovery end: [dict size $swapped] cells LVT to RVT ($gates_back row gates), setup [format %.1f $end_setup] ps, hold [format %.1f $end_hold] ps, leakage at SS [format %.2f $end_leakage] uW ([format %.2f [expr {$start_leakage - $end_leakage}]] uW saved)"
if {[dict size $swapped] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
