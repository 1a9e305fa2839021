# CELLS FOR THE TRUNKS
# The dont-use list is set only after this hook in its step, and the trunks'
# buffers would otherwise be taken from SLVT as well.
set_dont_use $::env(DONT_USE_CELLS)

# TRUNKS AS FOR RELEASE 1.1
source $::env(RELEASE_LEVEL_DIR)/trunks.tcl

# SCAN OUTPUTS OF THE TILES
# Each tile's scan outputs run up the column to the north ports, and at the
# grade's period they need the trunks' layers too. Their buffers are taken
# off here, and the step's repair buffers them again on those layers.
set scan_nets {}
set scan_buffers {}
foreach inst [$::block getInsts] {
  if {[$inst getMaster] != $::tile_master} { continue }
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} { continue }
    set net [$iterm getNet]
    while {1} {
      lappend scan_nets $net
      set next "NULL"
      foreach load [$net getITerms] {
        if {[$load getInst] == $inst || ![$load isInputSignal]} { continue }
        set buffer [$load getInst]
        if {[$buffer isDoNotTouch] || [$buffer isFixed]} { continue }
        set cell [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} { continue }
        lappend scan_buffers [$buffer getName]
        foreach output [$buffer getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
      if {$next == "NULL"} { break }
      set net $next
    }
  }
}
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}[get_cells $scan_buffers]
}
set scan_outputs {}
foreach inst [$::block getInsts] {
  if {[$inst getMaster] != $::tile_master} { continue }
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend scan_outputs [[$iterm getNet] getName]
    }
  }
}
set ::trunk_nets $scan_outputs
source $::env(TRUNK_ROUTING_TCL)
utl::info FLW 954 "[llength $scan_buffers] buffers taken off [llength $scan_outputs] scan outputs of the tiles, routed on $::env(TRUNK_LAYERS)"
