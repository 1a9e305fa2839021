// Carry of the idle counters into bits 31:24, from counts deposited just below it.
`timescale 1ps/1ps

module idle_carry_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int FAB_PERIOD = 2500;
  localparam int DRIVE_DELAY = 300;
  localparam int SAMPLE_AHEAD = 100;
  localparam int COUNTERS = 13;
  localparam int MAX_WAIT = 12;                  // fabric cycles of a SNAPSHOT read
  localparam bit [23:0] BELOW_CARRY = 24'hffffc0;
  localparam int CARRY_WAIT = 120;               // core cycles from the deposit to the second snapshot
  localparam bit [11:0] SNAPSHOT_ADDRESS = 12'h010;
  localparam bit [11:0] COUNT_ADDRESS = 12'h100;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic [7:0]    opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic [37:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  // The core stays idle, so every counter counts every normal cycle.
  prf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .iss_rd_valid  (8'd0),
    .iss_rd_preg   (56'd0),
    .iss_dst_valid (8'd0),
    .iss_dst_preg  (56'd0),
    .iss_dst_int   (8'd0),
    .res_valid     (8'd0),
    .res_data      (1024'd0),
    .res_tag       (8'd0),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_tag       (opd_tag),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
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

  // Cycle n of the core ends at its rising edge n.
  longint core_edges;

  always @(posedge clk)
    core_edges++;

  // DEPOSIT
  // The carry flags are deposited with the count. Each flag is registered a
  // cycle ahead, as the bits below its segment reach all ones, so a count
  // deposited alone would leave the flags stale.
  logic [31:0] deposit_value [COUNTERS];
  event        deposit;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_deposit
    logic [31:0] count;
    logic [3:1]  carry;

    always @(deposit) begin
      count = deposit_value[c];
      carry = {count[23:0] == 24'hffffff, count[15:0] == 16'hffff, count[7:0] == 8'hff};
      force dut.u_idle_counters.g_counter[c].count_q = count;
      force dut.u_idle_counters.g_counter[c].carry_q = carry;
      #1;
      release dut.u_idle_counters.g_counter[c].count_q;
      release dut.u_idle_counters.g_counter[c].carry_q;
    end
  end

  // EXPECTED COUNTS
  // Counter c holds origin_value[c] for the cycles up to origin_cycle and
  // gains one in every later cycle, since all of them are normal and idle.
  longint      origin_cycle;
  logic [31:0] origin_value [COUNTERS];

  function automatic logic [31:0] expected(int c, longint cycle);
    return origin_value[c] + 32'(cycle - origin_cycle);
  endfunction

  // Bits 23:0 have wrapped, so the carry into bits 31:24 has happened.
  function automatic bit carried(int c, longint cycle);
    return 64'(origin_value[c][23:0]) + 64'(cycle - origin_cycle) > 64'h00ff_ffff;
  endfunction

  // RESULTS
  int    snapshots;
  int    snapshots_wrong;
  bit    failed;
  string first_failure;

  function automatic void fail(string message);
    if (!failed)
      first_failure = message;
    failed = 1'b1;
    $display("ERROR %s", message);
  endfunction

  // AHB READ
  // One transfer at a time, so the address phase always finds hready high.
  // The cycles returned are the core cycle in progress when the address
  // phase starts and when the data phase ends.
  task automatic ahb_read(input bit [11:0] address, output logic [31:0] data, output longint first, output longint last);
    int waits;
    @(posedge fab_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    first = core_edges + 1;

    @(posedge fab_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    #(FAB_PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= MAX_WAIT) begin
      waits++;
      #FAB_PERIOD;
    end
    last = core_edges + 1;
    data = ahb_hrdata;
    if (waits > MAX_WAIT)
      fail($sformatf("read of %h still waiting after %0d fabric cycles", address, waits));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("read of %h ended with hresp %b", address, ahb_hresp));
  endtask

  // SNAPSHOT
  // The copy may come from any cycle between the start of the SNAPSHOT
  // transfer and its end. Every count must match one such cycle, and all
  // thirteen the same one.
  task automatic check_count(string label, string name, int c, logic [31:0] value, ref longint cycles [$], ref bit wrong);
    longint kept [$];
    foreach (cycles[i])
      if (value === expected(c, cycles[i]))
        kept.push_back(cycles[i]);
    if (kept.size() == 0) begin
      fail($sformatf("%s: %s seen %h, expected %h to %h (cycles %0d to %0d)", label, name, value,
                     expected(c, cycles[0]), expected(c, cycles[$]), cycles[0], cycles[$]));
      wrong = 1'b1;
    end else begin
      cycles = kept;
    end
  endtask

  // with_carry tells which side of every counter's carry the whole window
  // must lie on: 0 before, 1 after, -1 either.
  task automatic snapshot(string label, int with_carry);
    logic [31:0] value;
    logic [31:0] seen [COUNTERS];
    longint      first;
    longint      last;
    longint      unused_first;
    longint      unused_last;
    longint      window_first;
    longint      cycles [$];
    bit          wrong;

    ahb_read(SNAPSHOT_ADDRESS, value, first, last);
    window_first = first - 1;
    for (longint cycle = window_first; cycle <= last; cycle++)
      cycles.push_back(cycle);
    for (int c = 0; c < COUNTERS; c++)
      if (with_carry >= 0 && (carried(c, window_first) != (with_carry == 1) || carried(c, last) != (with_carry == 1)))
        fail($sformatf("%s: the window of cycles %0d to %0d does not lie %s the carry of counter %0d",
                       label, window_first, last, with_carry == 1 ? "after" : "before", c));

    wrong = 1'b0;
    check_count(label, "SNAPSHOT", 0, value, cycles, wrong);
    for (int c = 0; c < COUNTERS; c++) begin
      ahb_read(COUNT_ADDRESS + 12'(4 * c), seen[c], unused_first, unused_last);
      check_count(label, $sformatf("COUNT%0d", c), c, seen[c], cycles, wrong);
    end

    snapshots++;
    snapshots_wrong += wrong;
    $display("SNAPSHOT %s: window cycles %0d to %0d, copy of cycle %0d, COUNT7 %h, COUNT12 %h: %s", label, window_first, last,
             cycles[0], seen[7], seen[12], wrong ? "FAIL" : "PASS");
  endtask

  // SEQUENCE
  longint reset_edge;
  longint deposit_edge;

  initial begin
    // Reset both domains with both clocks running
    repeat (6) @(posedge fab_clk);
    #DRIVE_DELAY;
    fab_rst_n = 1'b1;
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;

    // The edge just passed is the last to sample the reset low, so the
    // cycle after it is the last reset cycle and counts nothing.
    reset_edge = core_edges;
    origin_cycle = reset_edge + 1;
    foreach (origin_value[c])
      origin_value[c] = 32'd0;
    repeat (10) @(posedge clk);
    snapshot("after reset", -1);

    // Deposit every counter a few dozen cycles below its carry
    @(posedge clk);
    #SAMPLE_AHEAD;
    deposit_edge = core_edges;
    foreach (deposit_value[c])
      deposit_value[c] = {c == COUNTERS - 1 ? 8'hff : 8'(8'h11 * c), BELOW_CARRY + 24'(c)};
    -> deposit;
    #2;
    origin_cycle = deposit_edge - 1;
    origin_value = deposit_value;
    snapshot("before the carry", 0);

    wait (core_edges >= deposit_edge + CARRY_WAIT);
    snapshot("after the carry", 1);

    // A one-cycle core reset while bits 23:0 stand one below all ones
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    @(posedge clk);
    #SAMPLE_AHEAD;
    reset_edge = core_edges;
    foreach (deposit_value[c])
      deposit_value[c] = {8'(8'h11 * c + 8'h80), 24'hfffffe};
    -> deposit;
    #(DRIVE_DELAY - SAMPLE_AHEAD);
    rst_n = 1'b1;
    origin_cycle = reset_edge + 1;
    foreach (origin_value[c])
      origin_value[c] = 32'd0;
    repeat (40) @(posedge clk);
    snapshot("after a core reset", -1);

    // Summary
    $display("Idle carry: %0d snapshots of 13 counters, %0d wrong: %s", snapshots, snapshots_wrong,
             failed ? $sformatf("FAIL (%s)", first_failure) : "PASS");
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // The sequence ends at about 0.5 us.
  initial begin
    #20us;
    $display("ERROR time-out after %0d snapshots", snapshots);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
