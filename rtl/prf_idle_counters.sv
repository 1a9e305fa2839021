// Idle cycle counters of the block, the read ports and the write ports.
module prf_idle_counters (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic [7:0]   iss_rd_valid,
  input  logic [7:0]   iss_dst_valid,
  input  logic [7:0]   res_valid,
  output logic [415:0] counts         // block, read ports 0 to 7, write ports 0 to 3
);

  // IDLE CONDITIONS
  logic [12:0] idle_q;

  always_ff @(posedge clk) begin
    idle_q[0] <= ~core_reset & ~(|iss_rd_valid) & ~(|iss_dst_valid) & ~(|res_valid);
    idle_q[8:1] <= ~iss_rd_valid & {8{~core_reset}};
    idle_q[12:9] <= ~iss_dst_valid[7:4] & {4{~core_reset}};
  end

  // COUNTERS
  // Each count is added in 8-bit segments whose carries come from flag registers, so the add stays short.
  for (genvar c = 0; c < 13; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;
    logic [3:1]  carry_q;         // the bits below segment s are all ones

    prf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (idle_q[c] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_q[7:0] <= core_reset ? '0 : count_q[7:0] + 8'd1;
      count_q[15:8] <= core_reset ? '0 : count_q[15:8] + 8'(carry_q[1]);
      count_q[23:16] <= core_reset ? '0 : count_q[23:16] + 8'(carry_q[2]);
      count_q[31:24] <= core_reset ? '0 : count_q[31:24] + 8'(carry_q[3]);
      carry_q[1] <= ~core_reset & (count_q[7:0] == 8'hfe);
      carry_q[2] <= ~core_reset & (count_q[15:0] == 16'hfffe);
      carry_q[3] <= ~core_reset & (count_q[23:0] == 24'hfffffe);
    end

    assign counts[32*c +: 32] = count_q;
  end

endmodule
