// Capability register file and operand bypass of one core.
module prf_top #(
  parameter int NUM_PREGS = 112
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    iss_rd_valid,
  input  logic [55:0]   iss_rd_preg,
  input  logic [7:0]    iss_dst_valid,
  input  logic [55:0]   iss_dst_preg,
  input  logic [7:0]    iss_dst_int,
  input  logic [7:0]    res_valid,
  input  logic [1023:0] res_data,
  input  logic [7:0]    res_tag,
  output logic [7:0]    opd_valid,
  output logic [1023:0] opd_data,
  output logic [7:0]    opd_tag,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hsize,      // every transfer is a word access
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]   scan_in,        // bits 37:32 reach the top's own scan flops after stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]   scan_out
);

  // RESETS
  logic core_reset;                   // core domain in reset this cycle
  logic fab_reset;                    // fabric domain in reset this cycle

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_reset <= ~fab_rst_n;
  end

  // ISSUE
  logic [7:0]  rd_valid;
  logic [55:0] rd_preg;
  logic [7:0]  opd_en;

  prf_issue u_issue (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .iss_rd_valid (iss_rd_valid),
    .iss_rd_preg  (iss_rd_preg),
    .rd_valid     (rd_valid),
    .rd_preg      (rd_preg),
    .opd_en       (opd_en)
  );

  // BYPASS SELECTS
  logic [71:0] byp_sel;

  prf_bypass_select u_bypass_select (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .rd_valid      (rd_valid),
    .rd_preg       (rd_preg),
    .iss_dst_valid (iss_dst_valid),
    .iss_dst_preg  (iss_dst_preg),
    .byp_sel       (byp_sel)
  );

  // WRITE CONTROL
  logic [3:0]  wr_en;
  logic [27:0] wr_preg;
  logic [7:0]  res_int;
  logic [3:0]  wr_valid;

  prf_write_control u_write_control (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .iss_dst_valid (iss_dst_valid),
    .iss_dst_preg  (iss_dst_preg),
    .iss_dst_int   (iss_dst_int),
    .res_valid     (res_valid[7:4]),
    .wr_en         (wr_en),
    .wr_preg       (wr_preg),
    .res_int       (res_int),
    .wr_valid      (wr_valid)
  );

  // TAG BANK
  prf_tag_bank #(
    .NUM_PREGS (NUM_PREGS)
  ) u_tag_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .rd_valid   (rd_valid),
    .rd_preg    (rd_preg),
    .opd_en     (opd_en),
    .byp_sel    (byp_sel),
    .wr_en      (wr_en),
    .wr_preg    (wr_preg),
    .wr_valid   (wr_valid),
    .res_int    (res_int),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .opd_valid  (opd_valid),
    .opd_tag    (opd_tag)
  );

  // TILE GATE CONTROL
  logic       gate_force;
  logic [7:0] tile_en;

  prf_gate_control u_gate_control (
    .clk           (clk),
    .iss_rd_valid  (iss_rd_valid),
    .iss_dst_valid (iss_dst_valid[7:4]),
    .rd_valid      (rd_valid),
    .gate_force    (gate_force),
    .tile_en       (tile_en)
  );

  // IDLE COUNTERS
  logic [415:0] counts;

  prf_idle_counters u_idle_counters (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .iss_rd_valid  (iss_rd_valid),
    .iss_dst_valid (iss_dst_valid),
    .res_valid     (res_valid),
    .counts        (counts)
  );

  // SNAPSHOT
  logic         snap_request;
  logic         snap_ack;
  logic         snap_core_reset;
  logic [415:0] snap_hold;

  prf_snapshot_core u_snapshot_core (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .fab_reset      (fab_reset),
    .request        (snap_request),
    .counts         (counts),
    .ack            (snap_ack),
    .ack_core_reset (snap_core_reset),
    .hold           (snap_hold)
  );

  // AHB SLAVE
  prf_ahb_slave #(
    .NUM_PREGS (NUM_PREGS)
  ) u_ahb_slave (
    .fab_clk        (fab_clk),
    .scan_en        (scan_en),
    .fab_reset      (fab_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_reset     (core_reset),
    .gate_force     (gate_force),
    .request        (snap_request),
    .ack            (snap_ack),
    .ack_core_reset (snap_core_reset),
    .hold           (snap_hold)
  );

  // TILE SLICES
  logic [7:0][127:0] tile_res_data;
  logic [7:0][127:0] tile_opd_data;

  for (genvar t = 0; t < 8; t++) begin : g_slice
    for (genvar b = 0; b < 8; b++) begin : g_bus
      assign tile_res_data[t][16*b +: 16] = res_data[128*b + 16*t +: 16];
      assign opd_data[128*b + 16*t +: 16] = tile_opd_data[t][16*b +: 16];
    end
  end

  // DATA TILES
  prf_tile u_tile_0 (
    .clk      (clk),
    .tile_en  (tile_en[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (scan_out[3:0]),
    .meta     (1'b0),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[0]),
    .opd_data (tile_opd_data[0])
  );

  prf_tile u_tile_1 (
    .clk      (clk),
    .tile_en  (tile_en[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (scan_out[7:4]),
    .meta     (1'b0),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[1]),
    .opd_data (tile_opd_data[1])
  );

  prf_tile u_tile_2 (
    .clk      (clk),
    .tile_en  (tile_en[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (scan_out[11:8]),
    .meta     (1'b0),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[2]),
    .opd_data (tile_opd_data[2])
  );

  prf_tile u_tile_3 (
    .clk      (clk),
    .tile_en  (tile_en[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (scan_out[15:12]),
    .meta     (1'b0),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[3]),
    .opd_data (tile_opd_data[3])
  );

  prf_tile u_tile_4 (
    .clk      (clk),
    .tile_en  (tile_en[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[19:16]),
    .scan_out (scan_out[19:16]),
    .meta     (1'b1),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[4]),
    .opd_data (tile_opd_data[4])
  );

  prf_tile u_tile_5 (
    .clk      (clk),
    .tile_en  (tile_en[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[23:20]),
    .scan_out (scan_out[23:20]),
    .meta     (1'b1),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[5]),
    .opd_data (tile_opd_data[5])
  );

  prf_tile u_tile_6 (
    .clk      (clk),
    .tile_en  (tile_en[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[27:24]),
    .scan_out (scan_out[27:24]),
    .meta     (1'b1),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[6]),
    .opd_data (tile_opd_data[6])
  );

  prf_tile u_tile_7 (
    .clk      (clk),
    .tile_en  (tile_en[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[31:28]),
    .scan_out (scan_out[31:28]),
    .meta     (1'b1),
    .rd_en    (rd_valid),
    .rd_preg  (rd_preg),
    .byp_sel  (byp_sel),
    .opd_en   (opd_en),
    .res_int  (res_int),
    .wr_en    (wr_en),
    .wr_preg  (wr_preg),
    .wr_valid (wr_valid),
    .res_data (tile_res_data[7]),
    .opd_data (tile_opd_data[7])
  );

  // The top's own chains are stitched by the layout flow.
  assign scan_out[37:32] = '0;

endmodule
