# TRUNKS TO THE TILES
# Every net that reaches a north control pin of a tile runs down the column.
# The buffers that placement put on these nets are taken out, so that the
# trunks are buffered again once they are priced on their own layers.
set ::block [ord::get_db_block]
set ::tile_master [[ord::get_db] findMaster prf_tile]
set ::control_pins {byp_sel* wr_en* wr_preg* wr_valid* res_int* rd_en* rd_preg* opd_en* tile_en}

proc trunk_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] != $::tile_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach pattern $::control_pins {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Walk from the tile pins up through buffers to the first cell that is not
# one. Port buffers and other fixed cells stay.
set pending [dict values [trunk_nets]]
set visited [dict create]
set buffers {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [$inst isFixed]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      continue
    }
    lappend buffers [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}

set ::trunk_nets [dict keys [trunk_nets]]
if {[llength $::trunk_nets] == 0} {
  utl::error FLW 781 "no net reaches a north control pin of a tile"
}
utl::info FLW 782 "[llength $buffers] buffers taken off [llength $::trunk_nets] trunks"

# TRUNK LAYERS AND BUFFERS
# The layer range is set by the router's own command, in a hook.
source $::env(TRUNK_ROUTING_TCL)
estimate_parasitics -placement
repair_design -pre_placement
