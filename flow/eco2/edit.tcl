# METAL-ONLY EDIT
# The change is made on the base's final database by connections alone: the
# spares that the mapping names are released and wired, the loads that the
# mapping moves are reconnected, and no cell is added, removed, moved or
# resized. Every net whose pins change loses its wiring and is routed again.
read_db $::env(ECO_START_DB)
source $::env(ECO_MAPPING)
set block [ord::get_db_block]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# START STATE
set start_cells [llength [$block getInsts]]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# NEW NETS
foreach name $eco_new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# PINS
# Each entry moves one pin to a net. A spare leaves its tie net this way, and
# is released from dont_touch for its own pins only.
set touched [dict create]
foreach item $eco_connect {
  lassign $item inst_name pin net_name
  set inst [find_inst $block $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [find_net $block $net_name]
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  dict set touched $net_name 1
  if {![string match spare_* $inst_name]} {
    $inst setDoNotTouch $kept
  }
}

# The spares that the change uses stay released, and are listed.
set used {}
foreach item $eco_connect {
  set name [lindex $item 0]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}

# NO CELL ADDED, REMOVED, MOVED OR RESIZED
if {[llength [$block getInsts]] != $start_cells} {
  error "the cell count changed"
}
foreach inst [$block getInsts] {
  if {[dict get $start_places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "[$inst getName] moved or changed its cell"
  }
}

# NETS ON THE UPPER LAYERS
# The change reroutes on M2 to M5 only, so a touched net that the base wired
# on M6 or above would lose those wires from masks that must not change.
set shape [odb::dbShape]
foreach name [lsort [dict keys $touched]] {
  set wire [[find_net $block $name] getWire]
  if {$wire eq "NULL"} { continue }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    if {$layer >= 6} {
      error "net $name is wired on routing level $layer, above M5"
    }
  }
}

# WIRING OF TOUCHED NETS
set routed {}
foreach name [lsort [dict keys $touched]] {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend routed $name
}
set file [open $::env(ECO_ROUTED_NETS) w]
puts $file [join $routed "\n"]
close $file

puts "spares used: [llength $used] ([join $used {, }])"
puts "nets rerouted: [llength $routed]"
write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
