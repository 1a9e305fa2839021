# ENGINEERING CHANGE 2 ON THE BASE'S SPARES
# STATUS.ERROR is the spare flop of group 2 (fab_clk), behind its own spare
# gate. The gate opens for a reset, a set or a clear, and the flop then takes
# the set (held by the fabric reset), stored inverted, so QN is the bit.
# ID bit 0 and STATUS bit 1 are ORed into the read data ahead of the port
# buffers. Every function net is the base's own:
#   _01816_  valid & ~write & ~fab_reset (the read data enable)
#   _02060_  ~fab_reset & the first ERROR cycle (the set)
#   _02059_  fab_reset
#   _01577_  ~phase_valid_q (flop QN),  _01575_  ~phase_write_q (flop QN)
#   _01835_  phase_index_q[0], [1], [8], [9] all low
#   _01829_  phase_index_q[1] high, [0], [8], [9] low
#   _01844_  phase_index_q[7:4] all low
#   _01840_  phase_index_q[3:2] all low
#   net1149  QN of spare_g02_flop, at the tail of its fabric chain
#   net2834  read data bit 0 ahead of its repeater (rebuffer2840), whose
#            output runs on M6 and M7 to the port buffer and stays as it is
#   ahb_hrdata_1_port  read data bit 1 ahead of its port buffer

set eco_new_nets {
  eco2_id_upper_n eco2_read_low_n eco2_id_read eco2_hrdata_0
  eco2_status_upper_n eco2_status_read eco2_hrdata_1
  eco2_error_d eco2_write_valid eco2_hwdata_1 eco2_write_one_n eco2_clear_upper eco2_reset_or_set eco2_error_enable
}

set eco_connect {
  {spare_g01_nand0 A _01835_}
  {spare_g01_nand0 B _01844_}
  {spare_g01_nand0 Y eco2_id_upper_n}
  {spare_g01_nand1 A _01840_}
  {spare_g01_nand1 B _01816_}
  {spare_g01_nand1 Y eco2_read_low_n}
  {spare_g01_nor0 A eco2_id_upper_n}
  {spare_g01_nor0 B eco2_read_low_n}
  {spare_g01_nor0 Y eco2_id_read}
  {spare_g01_ao0 A1 eco2_id_read}
  {spare_g01_ao0 A2 spare_g01_high}
  {spare_g01_ao0 B net2834}
  {spare_g01_ao0 Y eco2_hrdata_0}
  {rebuffer2840 A eco2_hrdata_0}

  {spare_g02_nand0 A _01829_}
  {spare_g02_nand0 B _01844_}
  {spare_g02_nand0 Y eco2_status_upper_n}
  {spare_g02_nor0 A eco2_status_upper_n}
  {spare_g02_nor0 B eco2_read_low_n}
  {spare_g02_nor0 Y eco2_status_read}
  {spare_g00_ao0 A1 eco2_status_read}
  {spare_g00_ao0 A2 net1149}
  {spare_g00_ao0 B ahb_hrdata_1_port}
  {spare_g00_ao0 Y eco2_hrdata_1}
  {port_buffer_ahb_hrdata_1 A eco2_hrdata_1}

  {spare_g02_inv0 A _02060_}
  {spare_g02_inv0 Y eco2_error_d}
  {spare_g02_flop D eco2_error_d}
  {spare_g03_buf0 A ahb_hwdata[1]}
  {spare_g03_buf0 Y eco2_hwdata_1}
  {spare_g03_nor0 A _01577_}
  {spare_g03_nor0 B _01575_}
  {spare_g03_nor0 Y eco2_write_valid}
  {spare_g02_nand1 A eco2_write_valid}
  {spare_g02_nand1 B eco2_hwdata_1}
  {spare_g02_nand1 Y eco2_write_one_n}
  {spare_g02_nor1 A eco2_write_one_n}
  {spare_g02_nor1 B eco2_status_upper_n}
  {spare_g02_nor1 Y eco2_clear_upper}
  {spare_g02_xor0 A _02059_}
  {spare_g02_xor0 B _02060_}
  {spare_g02_xor0 Y eco2_reset_or_set}
  {spare_g03_ao0 A1 eco2_clear_upper}
  {spare_g03_ao0 A2 _01840_}
  {spare_g03_ao0 B eco2_reset_or_set}
  {spare_g03_ao0 Y eco2_error_enable}
  {spare_g02_icg ENA eco2_error_enable}
}
