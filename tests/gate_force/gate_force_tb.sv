// Override latency from a CONTROL.GATE_FORCE write to the synchronizer and the tile gate enables.
`timescale 1ps/1ps

module gate_force_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int CLK_FIRST_EDGE = CLK_PERIOD / 2;
  localparam int FAB_PERIOD = 2500;
  localparam int PHASE_STEP = 49;               // a 24th of the clk period
  localparam int PHASES = 51;                   // 0 to 2450 ps, a fabric period
  localparam int ROUNDS = 2;
  localparam int EDGES = 8;                     // clk edges sampled after each write
  localparam int SAMPLE_DELAY = 100;
  localparam bit [11:0] CONTROL_ADDRESS = 12'h004;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic [7:0]    opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic [37:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  // OBSERVED SIGNALS
  logic       control;
  logic       force_sync;
  logic [7:0] rd_valid;
  logic [7:0] tile_en;

  assign control = dut.gate_force;
  assign force_sync = dut.u_gate_control.u_force_sync.q;
  assign rd_valid = dut.u_gate_control.rd_valid;
  assign tile_en = {dut.u_tile_7.tile_en, dut.u_tile_6.tile_en, dut.u_tile_5.tile_en, dut.u_tile_4.tile_en,
                    dut.u_tile_3.tile_en, dut.u_tile_2.tile_en, dut.u_tile_1.tile_en, dut.u_tile_0.tile_en};

  // CLOCKS
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  // The fabric clock stops low when fab_run falls, and its next rising edge
  // is at the time at which fab_run rises again.
  bit fab_run = 1'b1;

  always begin
    wait (fab_run);
    fab_clk = 1'b1;
    #(FAB_PERIOD / 2) fab_clk = 1'b0;
    #(FAB_PERIOD / 2);
  end

  // RESULTS
  int writes;
  int sync_edge_2;
  int sync_edge_3;
  int tile_en_follow;
  int phase_edge_2[PHASES];
  int phase_edge_3[PHASES];
  bit failed;
  string first_failure;
  string verdict;

  function automatic void fail(string message);
    if (!failed)
      first_failure = message;
    failed = 1'b1;
    $display("ERROR %s", message);
  endfunction

  function automatic longint clk_edge(longint index);
    return CLK_FIRST_EDGE + index * CLK_PERIOD;
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask

  // A clk edge at the same instant as the fabric edge counts as the first
  // edge after it. The synchronizer takes the old value at that edge, as a
  // flop does when the fabric edge falls inside its setup window.
  task automatic write_control(bit value, int phase);
    longint first_index;
    longint data_edge;
    longint address_edge;
    int sync_edge;
    int tile_edge[8];
    int followers;
    int lagging;
    string label;

    // Stop the fabric clock, then drive the address phase
    fab_run = 1'b0;
    #(FAB_PERIOD);
    first_index = ($time + 2 * FAB_PERIOD - CLK_FIRST_EDGE) / CLK_PERIOD + 1;
    data_edge = clk_edge(first_index) + phase;
    address_edge = data_edge - FAB_PERIOD;
    ahb_hsel = 1'b1;
    ahb_haddr = CONTROL_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;

    // Restart it so that the data phase ends at the chosen phase
    wait_until(address_edge);
    fab_run = 1'b1;
    #300;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = {31'd0, value};

    // CONTROL must change at the data edge and nowhere else
    wait_until(data_edge - 1);
    if (control !== !value)
      fail($sformatf("write %0d, phase %0d ps: CONTROL is %b before the data edge", writes, phase, control));

    // Sample after every clk edge from the data edge on
    first_index += (phase + CLK_PERIOD - 1) / CLK_PERIOD;
    sync_edge = 0;
    foreach (tile_edge[tile])
      tile_edge[tile] = 0;
    for (int k = 1; k <= EDGES; k++) begin
      wait_until(clk_edge(first_index + k - 1) + SAMPLE_DELAY);
      if (control !== value)
        fail($sformatf("write %0d, phase %0d ps: CONTROL is %b at edge %0d", writes, phase, control, k));
      if ($isunknown({force_sync, tile_en}) || rd_valid !== 8'd0)
        fail($sformatf("write %0d, phase %0d ps: unknown enable or core not idle at edge %0d", writes, phase, k));
      if (sync_edge == 0 && force_sync === value)
        sync_edge = k;
      else if (sync_edge != 0 && force_sync !== value)
        fail($sformatf("write %0d, phase %0d ps: synchronized value changed again at edge %0d", writes, phase, k));
      for (int tile = 0; tile < 8; tile++) begin
        if (tile_edge[tile] == 0 && tile_en[tile] === value)
          tile_edge[tile] = k;
        else if (tile_edge[tile] != 0 && tile_en[tile] !== value)
          fail($sformatf("write %0d, phase %0d ps: tile_en of tile %0d changed again at edge %0d", writes, phase, tile, k));
      end
    end

    // Judge the write
    label = $sformatf("write %0d, phase %0d ps, value %0d", writes, phase, value);
    if (sync_edge == 2) begin
      sync_edge_2++;
      phase_edge_2[phase / PHASE_STEP]++;
    end else if (sync_edge == 3) begin
      sync_edge_3++;
      phase_edge_3[phase / PHASE_STEP]++;
    end else begin
      fail($sformatf("%s: sync at edge %0d", label, sync_edge));
    end
    followers = 0;
    lagging = -1;
    for (int tile = 0; tile < 8; tile++)
      if (sync_edge != 0 && tile_edge[tile] == sync_edge + 1)
        followers++;
      else if (lagging < 0)
        lagging = tile;
    if (followers == 8)
      tile_en_follow++;
    else
      fail($sformatf("%s: sync at edge %0d, tile_en of tile %0d at edge %0d", label, sync_edge, lagging, tile_edge[lagging]));
    writes++;
  endtask

  // SEQUENCE
  initial begin
    // Reset both domains with both clocks running
    repeat (6) @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    @(posedge clk);
    #200;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #SAMPLE_DELAY;
    if (control !== 1'b0 || force_sync !== 1'b0 || tile_en !== 8'd0)
      fail($sformatf("after reset CONTROL %b, synchronized %b, tile_en %b", control, force_sync, tile_en));

    // Sweep the phase of the data edge across a fabric period
    for (int round = 0; round < ROUNDS; round++)
      for (int index = 0; index < PHASES; index++) begin
        write_control(1'b1, index * PHASE_STEP);
        write_control(1'b0, index * PHASE_STEP);
      end

    // Summary
    for (int index = 0; index < PHASES; index++)
      $display("PHASE %4d ps: sync at edge 2: %0d, edge 3: %0d", index * PHASE_STEP, phase_edge_2[index], phase_edge_3[index]);
    if (sync_edge_2 == 0 || sync_edge_3 == 0)
      fail("the sweep did not give both the edge 2 and the edge 3 case");
    verdict = failed ? $sformatf("FAIL (%s)", first_failure) : "PASS";
    $display("GATE_FORCE latency: %0d writes, sync at edge 2: %0d, edge 3: %0d, tile_en one edge later: %0d of %0d: %s",
             writes, sync_edge_2, sync_edge_3, tile_en_follow, writes, verdict);
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // The sweep ends at about 3.8 us.
  initial begin
    #20us;
    $display("ERROR time-out after %0d writes", writes);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
