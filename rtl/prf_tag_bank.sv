// Tag bit of every register, with its read ports, bypass and operand registers.
module prf_tag_bank #(
  parameter int NUM_PREGS = 112
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic [7:0]  rd_valid,
  input  logic [55:0] rd_preg,
  input  logic [7:0]  opd_en,
  input  logic [71:0] byp_sel,
  input  logic [3:0]  wr_en,
  input  logic [27:0] wr_preg,
  input  logic [3:0]  wr_valid,
  input  logic [7:0]  res_int,
  input  logic [7:0]  res_valid,
  input  logic [7:0]  res_tag,
  output logic [7:0]  opd_valid,
  output logic [7:0]  opd_tag
);

  localparam int GROUP_ROWS = 8;
  localparam int GROUPS = (NUM_PREGS + GROUP_ROWS - 1) / GROUP_ROWS;

  // WRITE DECODE
  logic [3:0]           write_tag;
  logic [NUM_PREGS-1:0] row_hit;
  logic [NUM_PREGS-1:0] row_tag;
  logic [NUM_PREGS-1:0] tag;

  assign write_tag = res_tag[7:4] & ~res_int[7:4];

  always_comb begin
    for (int r = 0; r < NUM_PREGS; r++) begin
      row_hit[r] = 1'b0;
      row_tag[r] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (wr_en[w] && wr_valid[w] && wr_preg[7*w +: 7] == 7'(r)) begin
          row_hit[r] = 1'b1;
          row_tag[r] = write_tag[w];
        end
      end
    end
  end

  // TAG ROWS
  // Reset opens every row gate, because the scan flops have no clear pin.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_ROWS;
    localparam int ROWS = (NUM_PREGS - FIRST < GROUP_ROWS) ? NUM_PREGS - FIRST : GROUP_ROWS;

    logic            group_clk;
    logic [ROWS-1:0] tag_d;
    logic [ROWS-1:0] tag_q;

    prf_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((|row_hit[FIRST +: ROWS]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign tag_d[r] = ~core_reset & (row_hit[FIRST + r] ? row_tag[FIRST + r] : tag_q[r]);
    end

    always_ff @(posedge group_clk) begin
      tag_q <= tag_d;
    end

    assign tag[FIRST +: ROWS] = tag_q;
  end

  // READ AND BYPASS
  logic [127:0] tag_table;            // numbers out of range read 0
  logic [7:0]   bus_tag;
  logic [7:0]   operand_tag;
  logic [7:0]   operand_valid;

  assign tag_table = {{(128 - NUM_PREGS){1'b0}}, tag};
  assign bus_tag = res_tag & res_valid & ~res_int;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic       address_clk;
    logic [6:0] address_q;
    logic [8:0] select;

    prf_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (rd_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= rd_preg[7*p +: 7];
    end

    assign select = byp_sel[9*p +: 9];
    assign operand_tag[p] = (select[0] & tag_table[address_q]) | (|(select[8:1] & bus_tag));
    assign operand_valid[p] = opd_en[p] & ~core_reset & ~(|(select[8:1] & ~res_valid));
  end

  // OPERAND REGISTERS
  logic operand_clk;

  prf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((|opd_en) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int p = 0; p < 8; p++) begin
      opd_tag[p] <= ~core_reset & (opd_en[p] ? operand_tag[p] : opd_tag[p]);
    end
  end

  always_ff @(posedge clk) begin
    opd_valid <= operand_valid;
  end

endmodule
