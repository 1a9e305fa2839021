// Core side of the idle counter snapshot handshake.
module prf_snapshot_core (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         fab_reset,     // fabric clock domain
  input  logic         request,       // fabric clock domain, toggles once a snapshot
  input  logic [415:0] counts,
  output logic         ack,
  output logic         ack_core_reset,
  output logic [415:0] hold
);

  // CROSSINGS
  logic fab_reset_sync;
  logic request_sync;

  prf_sync u_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (fab_reset),
    .q     (fab_reset_sync)
  );

  // The fabric reset alone clears the handshake, which keeps both toggles in step across a core reset.
  prf_sync u_request_sync (
    .clk   (clk),
    .clear (fab_reset_sync),
    .d     (request),
    .q     (request_sync)
  );

  // ANSWER
  logic take;
  logic answer_clk;

  assign take = (request_sync != ack) & ~fab_reset_sync;

  prf_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (take | fab_reset_sync),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack <= ~fab_reset_sync & request_sync;
    ack_core_reset <= ~fab_reset_sync & core_reset;
  end

  // HOLD REGISTER
  for (genvar c = 0; c < 13; c++) begin : g_hold
    logic        hold_clk;
    logic [31:0] hold_q;

    prf_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (take & ~core_reset),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= counts[32*c +: 32];
    end

    assign hold[32*c +: 32] = hold_q;
  end

endmodule
