// Compare of each read address with the announced destinations, and the bypass select registers.
module prf_bypass_select (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic [7:0]  rd_valid,
  input  logic [55:0] rd_preg,
  input  logic [7:0]  iss_dst_valid,
  input  logic [55:0] iss_dst_preg,
  output logic [71:0] byp_sel         // one-hot per port, bit 0 the file
);

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [7:0] match;
    logic [7:0] lower_match;          // a lower-numbered bus matched
    logic [8:0] select_d;
    logic [8:0] select_q;
    logic       select_clk;

    // SOURCE COMPARE
    for (genvar b = 0; b < 8; b++) begin : g_bus
      assign match[b] = iss_dst_valid[b] & (iss_dst_preg[7*b +: 7] == rd_preg[7*p +: 7]);
    end

    // LOWEST BUS OWNS
    assign lower_match[0] = 1'b0;
    for (genvar b = 1; b < 8; b++) begin : g_owner
      assign lower_match[b] = lower_match[b-1] | match[b-1];
    end

    assign select_d = {match & ~lower_match, ~(|match)};

    // SELECT REGISTERS
    prf_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (rd_valid[p] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= core_reset ? '0 : select_d;
    end

    assign byp_sel[9*p +: 9] = select_q;
  end

endmodule
