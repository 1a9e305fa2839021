// Rising edges of every tile clock while the core is idle and while it has traffic.
`timescale 1ps/1ps

module gate_edges_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int FAB_PERIOD = 2500;
  localparam int DRIVE_DELAY = 300;
  localparam int IDLE_CYCLES = 200;
  localparam int BUSY_CYCLES = 40;
  localparam int AFTER_CYCLES = 100;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    iss_rd_valid = '0;
  logic [55:0]   iss_rd_preg = '0;
  logic [7:0]    iss_dst_valid = '0;
  logic [55:0]   iss_dst_preg = '0;
  logic [7:0]    res_valid = '0;
  logic [1023:0] res_data = '0;
  logic [7:0]    opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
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
    .iss_dst_int   (8'd0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (8'd0),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_tag       (opd_tag),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  always begin
    #(FAB_PERIOD / 2) fab_clk = 1'b1;
    #(FAB_PERIOD / 2) fab_clk = 1'b0;
  end

  // TILE CLOCK EDGES
  logic [7:0] tile_clk;
  bit         counting;
  int         edges [8];

  assign tile_clk = {dut.u_tile_7.tile_clk, dut.u_tile_6.tile_clk, dut.u_tile_5.tile_clk, dut.u_tile_4.tile_clk,
                     dut.u_tile_3.tile_clk, dut.u_tile_2.tile_clk, dut.u_tile_1.tile_clk, dut.u_tile_0.tile_clk};

  for (genvar t = 0; t < 8; t++) begin : g_tile
    always @(posedge tile_clk[t])
      if (counting)
        edges[t]++;
  end

  // TRAFFIC
  logic [7:0] read_valid [BUSY_CYCLES];
  logic [7:0] announce   [BUSY_CYCLES];
  logic [7:0] result     [BUSY_CYCLES];
  int         expected_edges;

  function automatic void plan_traffic();
    bit active [BUSY_CYCLES];
    foreach (read_valid[n]) begin
      read_valid[n] = '0;
      announce[n] = '0;
      result[n] = '0;
    end

    // one read alone
    read_valid[2] = 8'h01;

    // a writeback result
    announce[8] = 8'h10;
    result[9] = 8'h10;

    // a cancelled execute result and a stray one, neither of which opens a tile
    announce[14] = 8'h02;
    result[20] = 8'h40;

    // reads in three cycles running, then a read beside a writeback result
    read_valid[26] = 8'h02;
    read_valid[27] = 8'h04;
    read_valid[28] = 8'h08;
    read_valid[31] = 8'h10;
    announce[31] = 8'h20;
    result[32] = 8'h20;

    // A tile is clocked at the end of cycle n when cycle n-1 issued a read,
    // announced a writeback result or held a read in its address cycle.
    expected_edges = 0;
    foreach (active[n])
      active[n] = |read_valid[n] || |announce[n][7:4] || (n > 0 && |read_valid[n-1]);
    for (int n = 1; n < BUSY_CYCLES; n++)
      expected_edges += active[n-1];
  endfunction

  task automatic drive(int n);
    iss_rd_valid = read_valid[n];
    iss_rd_preg = {8{7'(n)}};
    iss_dst_valid = announce[n];
    iss_dst_preg = {8{7'(40 + n)}};
    res_valid = result[n];
    res_data = {32{32'(n)}};
  endtask

  task automatic drive_idle();
    iss_rd_valid = '0;
    iss_dst_valid = '0;
    res_valid = '0;
  endtask

  // Counts the edges that end the next cycles cycles, with the inputs
  // of each cycle driven after the edge that starts it.
  task automatic count_cycles(int cycles, bit busy, output int seen [8]);
    foreach (edges[t])
      edges[t] = 0;
    @(posedge clk);
    #DRIVE_DELAY;
    counting = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      if (busy)
        drive(n);
      else
        drive_idle();
      @(posedge clk);
      #DRIVE_DELAY;
    end
    counting = 1'b0;
    drive_idle();
    seen = edges;
  endtask

  // RESULTS
  int    idle_edges [8];
  int    busy_edges [8];
  int    after_edges [8];
  bit    failed;
  string first_failure;

  function automatic void fail(string message);
    if (!failed)
      first_failure = message;
    failed = 1'b1;
    $display("ERROR %s", message);
  endfunction

  function automatic string list(int counts [8]);
    string text;
    text = $sformatf("%0d", counts[0]);
    for (int t = 1; t < 8; t++)
      text = $sformatf("%s %0d", text, counts[t]);
    return text;
  endfunction

  // SEQUENCE
  initial begin
    plan_traffic();

    // Reset both domains with both clocks running
    repeat (6) @(posedge fab_clk);
    #DRIVE_DELAY;
    fab_rst_n = 1'b1;
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #DRIVE_DELAY;
    if (dut.gate_force !== 1'b0 || dut.u_gate_control.force_sync !== 1'b0)
      fail($sformatf("GATE_FORCE %b, synchronized %b after reset", dut.gate_force, dut.u_gate_control.force_sync));

    count_cycles(IDLE_CYCLES, 1'b0, idle_edges);
    count_cycles(BUSY_CYCLES, 1'b1, busy_edges);
    count_cycles(AFTER_CYCLES, 1'b0, after_edges);

    for (int t = 0; t < 8; t++) begin
      if (idle_edges[t] != 0)
        fail($sformatf("tile %0d clocked %0d times in %0d idle cycles", t, idle_edges[t], IDLE_CYCLES));
      if (busy_edges[t] != expected_edges)
        fail($sformatf("tile %0d clocked %0d times with traffic, %0d expected", t, busy_edges[t], expected_edges));
      if (after_edges[t] != 0)
        fail($sformatf("tile %0d clocked %0d times in %0d idle cycles after traffic", t, after_edges[t], AFTER_CYCLES));
    end

    // Summary
    $display("Tile clock edges: idle %0d cycles: %s; traffic %0d cycles: %s of %0d expected; idle again %0d cycles: %s: %s",
             IDLE_CYCLES, list(idle_edges), BUSY_CYCLES, list(busy_edges), expected_edges, AFTER_CYCLES, list(after_edges),
             failed ? $sformatf("FAIL (%s)", first_failure) : "PASS");
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // The sequence ends at about 0.4 us.
  initial begin
    #20us;
    $display("ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
