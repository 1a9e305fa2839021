# PIN TRACKS
# M4 and M5 tracks of the platform, pitch 0.048 um at an offset of 0.012 um.
# The flow sources this file inside a proc, so what the procs share is global.
set ::track_pitch 0.048
set ::track_offset 0.012
set ::pin_length 0.192
set ::pin_width(M4) 0.024
set ::pin_width(M5) 0.024

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
lassign $::env(TILE_ORIGIN) origin_x origin_y
set pitch $::env(TILE_PITCH)
lassign $::env(CONTROL_REGION) control_x0 control_y0 control_x1 control_y1

proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

set ::placed [dict create]
proc put_pin {name layer x y} {
  if {$layer == "M4"} {
    set size [list $::pin_length $::pin_width(M4)]
  } else {
    set size [list $::pin_width(M5) $::pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set ::placed $name 1
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Even spacing of a list of pins between two coordinates, on tracks
proc spread {names low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set places {}
  set index 0
  foreach name $names {
    lappend places $name [on_track [expr {$low + $step * ($index + 0.5)}]]
    incr index
  }
  return $places
}

# DATA PINS
# Each result and operand bit sits on the die edge level with the tile pin
# that it feeds or leaves, so the run through its port buffer is straight.
set tile_master [[ord::get_db] findMaster prf_tile]
foreach {pattern side} {res_data* west opd_data* east} {
  foreach name [port_names $pattern] {
    set net [[$block findBTerm $name] getNet]
    set tile_pin ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] == $tile_master} {
        set tile_pin $iterm
      }
    }
    if {$tile_pin == "" || ![regexp {^u_tile_(\d+)$} [[$tile_pin getInst] getName] -> index]} {
      utl::error FLW 741 "port $name reaches no tile pin"
    }
    set box [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry]
    set box [lindex $box 0]
    set y [expr {$origin_y + $index * $pitch + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set x [expr {$side == "west" ? 0 : $die_width}]
    put_pin $name M4 $x [on_track $y]
  }
}

# VALID AND TAG PINS
# Beside the control region, which holds the tag bank and the valid flops
foreach {side ports} {west {res_valid res_tag} east {opd_valid opd_tag}} {
  set names {}
  for {set bus 0} {$bus < 8} {incr bus} {
    foreach port $ports {
      lappend names "$port\[$bus\]"
    }
  }
  set x [expr {$side == "west" ? 0 : $die_width}]
  foreach {name y} [spread $names $control_y0 $control_y1] {
    put_pin $name M4 $x $y
  }
}

# NORTH PINS
# Fabric ports over the west end, where the AHB slave sits, the issue ports
# around the clock at the middle, and the scan ports over the east end.
set fabric [concat fab_clk fab_rst_n [port_names ahb_*]]
set announce [port_names iss_dst_*]
set reads [concat [port_names iss_rd_*] rst_n]
set scan [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set middle [expr {$die_width / 2}]
set north [concat \
  [spread $fabric [expr {0.03 * $die_width}] [expr {0.28 * $die_width}]] \
  [spread $announce [expr {0.30 * $die_width}] [expr {$middle - 0.5}]] \
  [list clk [on_track $middle]] \
  [spread $reads [expr {$middle + 0.5}] [expr {0.70 * $die_width}]] \
  [spread $scan [expr {0.72 * $die_width}] [expr {0.97 * $die_width}]]]
foreach {name x} $north {
  put_pin $name M5 $x $die_height
}

# EVERY PORT PLACED
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $::placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 742 "[llength $missing] ports have no place: [lrange $missing 0 7]"
}
utl::info FLW 743 "placed [dict size $::placed] pins"
