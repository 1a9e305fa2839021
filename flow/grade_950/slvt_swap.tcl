# SLVT ON FAILING PATHS
# Combinational cells on paths that miss setup at SS by more than the margin
# take the SLVT cell of the same footprint, a round at a time, until no path
# misses or a round finds nothing new. Clock cells, clock gates and flops keep
# their flavour. The swapped cells are listed for the leakage report.
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

proc slvt_swap {margin_ps rounds list_file} {
  set swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$::slvt_parasitics ne "extracted"} {
      estimate_parasitics {*}$::slvt_parasitics
    }
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    set found 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set inst_name [get_full_name [get_property $pin instance]]
        if {[dict exists $swapped $inst_name]} { continue }
        set inst [[ord::get_db_block] findInst $inst_name]
        set master [$inst getMaster]
        set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
        if {[get_property $lib_cell is_sequential] || [string match ICG* [$master getName]]} { continue }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} { continue }
        set twin [slvt_twin [$master getName]]
        if {$twin eq "" || $twin == "NULL"} { continue }
        dict set swapped $inst_name [list [$master getName] [$twin getName]]
        # Port buffers are dont_touch for placement; the swap keeps their footprint.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        $inst setDoNotTouch $kept
        incr found
      }
    }
    utl::info FLW 950 "SLVT round $round: [llength $paths] endpoints within ${margin_ps} ps, $found cells swapped"
    if {$found == 0} { break }
  }
  set file [open $list_file w]
  dict for {name masters} $swapped {
    puts $file "$name [lindex $masters 0] [lindex $masters 1]"
  }
  close $file
  utl::info FLW 951 "SLVT cells swapped: [dict size $swapped]"
  return [dict size $swapped]
}
