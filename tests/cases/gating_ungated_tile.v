module prf_tile (clk,
    tile_en,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input tile_en;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire tile_clk;
 wire q0;

 ICGx1_ASAP7_75t_R tile_gate (.CLK(clk),
    .ENA(tile_en),
    .SE(scan_en),
    .GCLK(tile_clk));
 SDFHx1_ASAP7_75t_R gated_flop (.CLK(tile_clk),
    .D(q0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R free_flop (.CLK(clk),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(scan_out[0]));
endmodule
