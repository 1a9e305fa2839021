// Places the data tile in the scan bench, with every functional input low.
module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  wire [3:0] tile_scan_out;

  prf_tile u_tile (
    .clk      (clk),
    .meta     (1'b0),
    .scan_en  (scan_en),
    .tile_en  (1'b0),
    .byp_sel  (72'd0),
    .opd_data (),
    .opd_en   (8'd0),
    .rd_en    (8'd0),
    .rd_preg  (56'd0),
    .res_data (128'd0),
    .res_int  (8'd0),
    .scan_in  (scan_in[3:0]),
    .scan_out (tile_scan_out),
    .wr_en    (4'd0),
    .wr_preg  (28'd0),
    .wr_valid (4'd0)
  );

  assign scan_out = {60'd0, tile_scan_out};

endmodule
