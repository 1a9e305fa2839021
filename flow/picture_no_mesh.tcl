# The GUI stops at an error and waits, so the script exits with an error
# of its own instead.
if {[catch {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # HIDDEN LAYERS
  # The bump mesh on M8 and M9 covers the whole die, so it and its vias are
  # left out to show the tiles, the channels and the trunks below it.
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false

  # PORT BUFFER STRIPS
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer_res_data_* [$inst getName]] || [string match port_buffer_opd_data_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
      incr count
    }
  }
  puts "highlighted $count port buffers"

  save_image -area [ord::get_die_area] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} message]} {
  puts stderr $message
  exit 1
}
exit
