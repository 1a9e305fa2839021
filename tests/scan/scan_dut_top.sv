// Places the block in the scan bench, with both clocks on the shift clock and every functional input idle.
module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  wire [37:0] top_scan_out;

  prf_top u_top (
    .clk           (clk),
    .rst_n         (1'b1),
    .fab_clk       (clk),
    .fab_rst_n     (1'b1),
    .iss_rd_valid  (8'd0),
    .iss_rd_preg   (56'd0),
    .iss_dst_valid (8'd0),
    .iss_dst_preg  (56'd0),
    .iss_dst_int   (8'd0),
    .res_valid     (8'd0),
    .res_data      (1024'd0),
    .res_tag       (8'd0),
    .opd_valid     (),
    .opd_data      (),
    .opd_tag       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[37:0]),
    .scan_out      (top_scan_out)
  );

  assign scan_out = {26'd0, top_scan_out};

endmodule
