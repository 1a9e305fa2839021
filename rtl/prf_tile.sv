// Data tile: 16 bits of every physical register, its bypass and its operand registers.
module prf_tile #(
  parameter int NUM_PREGS = 112
) (
  input  logic         clk,
  input  logic         tile_en,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,      // taken by the scan flops that the flow inserts
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         meta,
  input  logic [7:0]   rd_en,
  input  logic [55:0]  rd_preg,
  input  logic [71:0]  byp_sel,
  input  logic [7:0]   opd_en,
  input  logic [7:0]   res_int,
  input  logic [3:0]   wr_en,
  input  logic [27:0]  wr_preg,
  input  logic [3:0]   wr_valid,
  input  logic [127:0] res_data,
  output logic [127:0] opd_data
);

  localparam int GROUPS = (NUM_PREGS + 7) / 8;

  logic tile_clk;

  // TILE GATE
  prf_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_en),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // WRITE PREDECODE
  logic [3:0]             write_owned;     // owner, with integer metadata masked off
  logic [3:0][GROUPS-1:0] write_high;
  logic [3:0][7:0]        write_low;
  logic [3:0][15:0]       write_data;

  for (genvar w = 0; w < 4; w++) begin : g_write
    assign write_owned[w] = wr_en[w] & ~(meta & res_int[4 + w]);
    assign write_data[w] = res_data[16 * (4 + w) +: 16];

    for (genvar h = 0; h < GROUPS; h++) begin : g_high
      assign write_high[w][h] = wr_preg[7 * w + 3 +: 4] == h;
    end

    for (genvar l = 0; l < 8; l++) begin : g_low
      assign write_low[w][l] = wr_preg[7 * w +: 3] == l;
    end
  end

  // READ ADDRESS REGISTERS
  logic [7:0][GROUPS-1:0] read_high;
  logic [7:0][7:0]        read_low;

  for (genvar p = 0; p < 8; p++) begin : g_address
    logic       address_clk;
    logic [6:0] address_q;

    prf_clock_gate u_address_gate (
      .clk         (tile_clk),
      .enable      (rd_en[p]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= rd_preg[7 * p +: 7];
    end

    for (genvar h = 0; h < GROUPS; h++) begin : g_high
      assign read_high[p][h] = address_q[6:3] == h;
    end

    for (genvar l = 0; l < 8; l++) begin : g_low
      assign read_low[p][l] = address_q[2:0] == l;
    end
  end

  // ROW GROUPS
  logic [GROUPS-1:0][7:0][15:0] read_partial;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int ROWS = (g == GROUPS - 1) ? NUM_PREGS - 8 * g : 8;

    logic [3:0] write_select_high;
    logic [3:0] write_gate_high;
    logic [7:0] group_read_high;

    // The late wr_valid joins the high group only, one gate ahead of the row-gate enables.
    for (genvar w = 0; w < 4; w++) begin : g_write
      assign write_select_high[w] = write_owned[w] & write_high[w][g];
      assign write_gate_high[w] = wr_valid[w] & wr_en[w] & write_high[w][g];
    end

    for (genvar p = 0; p < 8; p++) begin : g_read
      assign group_read_high[p] = read_high[p][g];
    end

    prf_tile_group #(
      .ROWS (ROWS)
    ) u_group (
      .clk               (tile_clk),
      .scan_en           (scan_en),
      .write_select_high (write_select_high),
      .write_gate_high   (write_gate_high),
      .write_low         (write_low),
      .write_data        (write_data),
      .read_high         (group_read_high),
      .read_low          (read_low),
      .read_partial      (read_partial[g])
    );
  end

  // READ TREE
  logic [7:0][15:0] file_data;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      file_data[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        file_data[p] = file_data[p] | read_partial[g][p];
      end
    end
  end

  // BYPASS
  logic [7:0] bus_pass;            // low for an integer bus on a metadata tile

  assign bus_pass = ~(res_int & {8{meta}});

  for (genvar p = 0; p < 8; p++) begin : g_operand
    logic [15:0] operand_d;
    logic [15:0] operand_q;
    logic        operand_clk;

    always_comb begin
      operand_d = {16{byp_sel[9 * p]}} & file_data[p];
      for (int b = 0; b < 8; b++) begin
        operand_d = operand_d | ({16{byp_sel[9 * p + 1 + b] & bus_pass[b]}} & res_data[16 * b +: 16]);
      end
    end

    // OPERAND REGISTER
    prf_clock_gate u_operand_gate (
      .clk         (tile_clk),
      .enable      (opd_en[p]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_q <= operand_d;
    end

    assign opd_data[16 * p +: 16] = operand_q;
  end

  // The flow swaps in scan flops and stitches the chains by placement, so scan_out is only tied here.
  assign scan_out = '0;

endmodule
