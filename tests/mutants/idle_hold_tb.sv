// Idle counters held through busy cycles that start with every carry flag set.
`timescale 1ps/1ps

module idle_hold_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int FAB_PERIOD = 2500;
  localparam int DRIVE_DELAY = 300;
  localparam int SAMPLE_AHEAD = 100;
  localparam int COUNTERS = 13;
  localparam int MAX_WAIT = 12;                  // fabric cycles of a SNAPSHOT read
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
  logic [7:0]    rd_valid = 8'd0;
  logic [7:0]    dst_valid = 8'd0;

  assign ahb_hready = ahb_hreadyout;

  // Busy cycles read every port and announce a destination on every
  // writeback bus, so no counter is idle. No result is ever driven.
  prf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .iss_rd_valid  (rd_valid),
    .iss_rd_preg   (56'd0),
    .iss_dst_valid (dst_valid),
    .iss_dst_preg  ({{4{7'd10}}, 28'd0}),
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
  // No counter may move while the core is busy, so every count must equal
  // the deposited one.
  task automatic snapshot(string label);
    logic [31:0] value;
    logic [31:0] seen;
    longint      first;
    longint      last;
    bit          wrong;

    wrong = 1'b0;
    ahb_read(SNAPSHOT_ADDRESS, value, first, last);
    for (int c = 0; c < COUNTERS; c++) begin
      ahb_read(COUNT_ADDRESS + 12'(4 * c), seen, first, last);
      if (seen !== deposit_value[c]) begin
        fail($sformatf("%s: COUNT%0d seen %h, expected %h", label, c, seen, deposit_value[c]));
        wrong = 1'b1;
      end
    end
    snapshots++;
    snapshots_wrong += wrong;
    $display("SNAPSHOT %s: %s", label, wrong ? "FAIL" : "PASS");
  endtask

  // SEQUENCE
  initial begin
    // Reset both domains with both clocks running
    repeat (6) @(posedge fab_clk);
    #DRIVE_DELAY;
    fab_rst_n = 1'b1;
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // The core turns busy, and the idle conditions follow at the next edge.
    #DRIVE_DELAY;
    rd_valid = 8'hff;
    dst_valid = 8'hf0;
    repeat (2) @(posedge clk);

    // Every counter stands at a segment boundary with its carry flags set,
    // the flag of segment s when the bits below it are all ones.
    #SAMPLE_AHEAD;
    foreach (deposit_value[c])
      deposit_value[c] = c[0] ? {8'(8'h11 * c), 24'hffffff} : {8'(8'h11 * c), 8'(8'h21 * c), 16'hffff};
    -> deposit;
    #2;
    snapshot("busy after the deposit");
    snapshot("busy again");

    // Summary
    $display("Idle hold: %0d snapshots of 13 counters, %0d wrong: %s", snapshots, snapshots_wrong,
             failed ? $sformatf("FAIL (%s)", first_failure) : "PASS");
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // The sequence ends at about 0.3 us.
  initial begin
    #20us;
    $display("ERROR time-out after %0d snapshots", snapshots);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
