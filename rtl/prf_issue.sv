// Issue registers that hold each read port's valid and register number.
module prf_issue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic [7:0]  iss_rd_valid,
  input  logic [55:0] iss_rd_preg,
  output logic [7:0]  rd_valid,       // address cycle A+1
  output logic [55:0] rd_preg,
  output logic [7:0]  opd_en          // read cycle A+2
);

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    rd_valid <= iss_rd_valid & {8{~core_reset}};
    opd_en <= rd_valid & {8{~core_reset}};
  end

  // ADDRESS REGISTERS
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic       issue_clk;
    logic [6:0] preg_q;

    prf_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (iss_rd_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      preg_q <= iss_rd_preg[7*p +: 7];
    end

    assign rd_preg[7*p +: 7] = preg_q;
  end

endmodule
