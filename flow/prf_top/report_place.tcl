# PATHS TO TILE 0
# Tile 0 is the far end of every trunk from the control region.
if {![info exists ::paths_report]} {
  set ::paths_report 3_top_paths.rpt
}
set report $::env(REPORTS_DIR)/$::paths_report
set tile u_tile_0
set flops [all_registers -clock_pins]
close [open $report w]

foreach {title from to} [list \
  "select flops to byp_sel" $flops [get_pins $tile/byp_sel*] \
  "tile_en flop to tile_en" $flops [get_pins $tile/tile_en] \
  "res_valid to wr_valid" [get_ports res_valid*] [get_pins $tile/wr_valid*] \
  "announcement flops to wr_en and wr_preg" $flops [get_pins "$tile/wr_en* $tile/wr_preg*"] \
  "issue flops to rd_en and rd_preg" $flops [get_pins "$tile/rd_en* $tile/rd_preg*"]] {
  set file [open $report a]
  puts $file "\n### $title"
  close $file
  report_checks -path_delay max -corner WC -from $from -to $to -format end -group_path_count 5 >> $report
  report_checks -path_delay max -corner WC -from $from -to $to -fields {slew cap fanout} -digits 1 >> $report
}

# AREA
report_design_area >> $report
