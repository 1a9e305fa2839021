// Write ownership and the registered write controls of the data tiles.
module prf_write_control (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic [7:0]  iss_dst_valid,
  input  logic [55:0] iss_dst_preg,
  input  logic [7:0]  iss_dst_int,
  input  logic [7:4]  res_valid,
  output logic [3:0]  wr_en,          // data cycle N
  output logic [27:0] wr_preg,
  output logic [7:0]  res_int,
  output logic [3:0]  wr_valid        // late in cycle N
);

  // OWNERSHIP
  logic [3:0] owner_d;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      owner_d[w] = iss_dst_valid[4+w] & ~core_reset;
      for (int b = 0; b < 7; b++) begin
        if (b < 4 + w && iss_dst_valid[b] && iss_dst_preg[7*b +: 7] == iss_dst_preg[7*(4+w) +: 7]) begin
          owner_d[w] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_en <= owner_d;
  end

  // WRITE PORT ANNOUNCEMENTS
  for (genvar w = 0; w < 4; w++) begin : g_write
    logic       announce_clk;
    logic [6:0] preg_q;
    logic       int_q;

    prf_clock_gate u_announce_gate (
      .clk         (clk),
      .enable      (iss_dst_valid[4+w]),
      .test_enable (scan_en),
      .gated_clk   (announce_clk)
    );

    always_ff @(posedge announce_clk) begin
      preg_q <= iss_dst_preg[7*(4+w) +: 7];
      int_q <= iss_dst_int[4+w];
    end

    assign wr_preg[7*w +: 7] = preg_q;
    assign res_int[4+w] = int_q;
  end

  // EXECUTE BUS FLAGS
  // A flag of a bus that was not announced is loaded with the others but never used.
  logic       execute_clk;
  logic [3:0] execute_int_q;

  prf_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (|iss_dst_valid[3:0]),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_int_q <= iss_dst_int[3:0];
  end

  assign res_int[3:0] = execute_int_q;

  // LATE VALID
  assign wr_valid = res_valid & {4{~core_reset}};

endmodule
