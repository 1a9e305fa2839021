// Enables of the tile clock gates.
module prf_gate_control (
  input  logic       clk,
  input  logic [7:0] iss_rd_valid,
  input  logic [7:4] iss_dst_valid,
  input  logic [7:0] rd_valid,
  input  logic       gate_force,      // fabric clock domain
  output logic [7:0] tile_en
);

  logic force_sync;
  logic activity;

  prf_sync u_force_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (gate_force),
    .q     (force_sync)
  );

  // The raw issue inputs are used so that the gate is open at the first edge after idle.
  assign activity = (|iss_rd_valid) | (|iss_dst_valid) | (|rd_valid) | force_sync;

  // One flop per tile, to keep each trunk short.
  always_ff @(posedge clk) begin
    tile_en <= {8{activity}};
  end

endmodule
