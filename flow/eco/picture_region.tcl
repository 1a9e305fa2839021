# The GUI stops at an error and waits, so the script exits with an error
# of its own instead.
if {[catch {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # LAYERS
  foreach layer {V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false

  # CELLS OF THE CHANGE
  set count 0
  foreach name $::env(PICTURE_CELLS) {
    if {[$block findInst $name] ne "NULL"} {
      gui::highlight_inst $name 1
      incr count
    }
  }
  puts "highlighted $count cells"

  lassign $::env(PICTURE_AREA) x1 y1 x2 y2
  save_image -area [list $x1 $y1 $x2 $y2] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} message]} {
  puts stderr $message
  exit 1
}
exit
