// A group of register rows sharing one high predecode line, with its part of every read tree.
module prf_tile_group #(
  parameter int ROWS = 8
) (
  input  logic             clk,                   // tile clock, after the tile gate
  input  logic             scan_en,
  input  logic [3:0]       write_select_high,     // write-mux select, low for masked integer data
  input  logic [3:0]       write_gate_high,       // row-gate enable, with wr_valid
  input  logic [3:0][7:0]  write_low,
  input  logic [3:0][15:0] write_data,
  input  logic [7:0]       read_high,
  input  logic [7:0][7:0]  read_low,
  output logic [7:0][15:0] read_partial
);

  logic [ROWS-1:0][7:0][15:0] read_term;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        row_enable;
    logic        row_clk;
    logic [15:0] row_d;
    logic [15:0] row_q;

    // WRITE MUX AND ROW GATE
    always_comb begin
      row_enable = 1'b0;
      row_d = '0;
      for (int w = 0; w < 4; w++) begin
        row_enable = row_enable | (write_gate_high[w] & write_low[w][r]);
        row_d = row_d | ({16{write_select_high[w] & write_low[w][r]}} & write_data[w]);
      end
    end

    prf_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // STORAGE
    always_ff @(posedge row_clk) begin
      row_q <= row_d;
    end

    // FIRST READ LEVEL
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign read_term[r][p] = {16{read_high[p] & read_low[p][r]}} & row_q;
    end
  end

  // PARTIAL SUMS
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      read_partial[p] = '0;
      for (int r = 0; r < ROWS; r++) begin
        read_partial[p] = read_partial[p] | read_term[r][p];
      end
    end
  end

endmodule
