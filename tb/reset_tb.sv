// Starts the block from unknown state, resets both domains and checks that the control outputs and every tag are known.
`timescale 1ns/1ps

module reset_tb;

  localparam int NUM_PREGS = 112;
  localparam int NUMBERS = 128;                 // every 7-bit register number
  localparam bit [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd1};

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    iss_rd_valid = '0;
  logic [55:0]   iss_rd_preg = '0;
  logic [7:0]    iss_dst_valid = '0;
  logic [55:0]   iss_dst_preg = '0;
  logic [7:0]    iss_dst_int = '0;
  logic [7:0]    res_valid = '0;
  logic [1023:0] res_data = '0;
  logic [7:0]    res_tag = '0;
  logic [7:0]    opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic [37:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  prf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .iss_rd_valid  (iss_rd_valid),
    .iss_rd_preg   (iss_rd_preg),
    .iss_dst_valid (iss_dst_valid),
    .iss_dst_preg  (iss_dst_preg),
    .iss_dst_int   (iss_dst_int),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_tag       (opd_tag),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.588ns clk = ~clk;
  always #1.25ns fab_clk = ~fab_clk;

  // COUNTS
  int core_cycles;
  int fab_cycles;
  int opd_valid_bad;
  int opd_tag_bad;
  int hreadyout_bad;
  int hresp_bad;
  int hrdata_bad;
  int tag_bad;
  int tags_read;
  bit core_checking;
  bit fab_checking;
  bit expect_operands;
  int first_operand_cycle;

  // CORE OUTPUTS
  // Outputs are sampled at the falling edge, after the rising edge that made them.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if (!expect_operands || core_cycles < first_operand_cycle || core_cycles >= first_operand_cycle + NUMBERS / 8) begin
        if (opd_valid !== 8'd0)
          opd_valid_bad++;
        if (opd_tag !== 8'd0)
          opd_tag_bad++;
      end else begin
        if (opd_valid !== 8'hff)
          opd_valid_bad++;
        for (int p = 0; p < 8; p++) begin
          tags_read++;
          if (opd_tag[p] !== 1'b0) begin
            tag_bad++;
            if (tag_bad <= 8)
              $display("register %0d read on port %0d: tag %b", 8 * (core_cycles - first_operand_cycle) + p, p, opd_tag[p]);
          end
        end
      end
    end
  end

  // FABRIC OUTPUTS
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_cycles++;
      if (ahb_hreadyout !== 1'b1)
        hreadyout_bad++;
      if (ahb_hresp !== 1'b0)
        hresp_bad++;
    end
  end

  // RESETS AND TRAFFIC
  initial begin
    // Both resets from time zero: four core cycles and four fabric cycles.
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    core_checking = 1'b1;
    @(negedge fab_clk);
    fab_checking = 1'b1;

    // First read on the bus, of ID
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hrdata !== ID_VALUE) begin
      hrdata_bad++;
      $display("ID read %h, expected %h", ahb_hrdata, ID_VALUE);
    end

    // Every register number on the eight read ports, eight numbers a cycle
    repeat (4) @(negedge clk);
    expect_operands = 1'b1;
    first_operand_cycle = core_cycles + 4;
    for (int group = 0; group < NUMBERS / 8; group++) begin
      iss_rd_valid = 8'hff;
      for (int p = 0; p < 8; p++)
        iss_rd_preg[7 * p +: 7] = 7'(8 * group + p);
      @(negedge clk);
    end
    iss_rd_valid = '0;
    repeat (8) @(negedge clk);

    $display("check opd_valid failures %0d cycles %0d", opd_valid_bad, core_cycles);
    $display("check opd_tag failures %0d cycles %0d", opd_tag_bad, core_cycles);
    $display("check ahb_hreadyout failures %0d cycles %0d", hreadyout_bad, fab_cycles);
    $display("check ahb_hresp failures %0d cycles %0d", hresp_bad, fab_cycles);
    $display("check ahb_hrdata failures %0d reads 1", hrdata_bad);
    $display("check register_tag failures %0d reads %0d", tag_bad, tags_read);
    if (opd_valid_bad + opd_tag_bad + hreadyout_bad + hresp_bad + hrdata_bad + tag_bad > 0)
      $error("unknown or wrong outputs after reset");
    $finish;
  end

endmodule
