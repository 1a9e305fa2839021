// Self-checking top-level testbench of the capability register file.
`timescale 1ns/1ps

module prf_tb;

  localparam int NUM_PREGS  = 112;
  localparam int MAX_CYCLES = 8192;
  localparam int COUNTERS   = 13;
  localparam real FAB_PERIOD = 2.5;

  localparam int OP_XFER   = 0;
  localparam int OP_IDLE   = 1;
  localparam int OP_WAIT   = 2;
  localparam int OP_FRESET = 3;

  localparam bit [11:0] ADDR_ID       = 12'h000;
  localparam bit [11:0] ADDR_CONTROL  = 12'h004;
  localparam bit [11:0] ADDR_STATUS   = 12'h008;
  localparam bit [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam bit [11:0] ADDR_COUNT0   = 12'h100;

  // PORTS
  logic          clk;
  logic          rst_n;
  logic [7:0]    iss_rd_valid;
  logic [55:0]   iss_rd_preg;
  logic [7:0]    iss_dst_valid;
  logic [55:0]   iss_dst_preg;
  logic [7:0]    iss_dst_int;
  logic [7:0]    res_valid;
  logic [1023:0] res_data;
  logic [7:0]    res_tag;
  logic [7:0]    opd_valid;
  logic [1023:0] opd_data;
  logic [7:0]    opd_tag;
  logic          fab_clk;
  logic          fab_rst_n;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          scan_en;
  logic [37:0]   scan_in;
  logic [37:0]   scan_out;

  // The block is the only slave on its bus.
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  real   period_ns;
  int    fab_phase_ps;
  int    seed;
  string test_name;
  bit    trace_on;
  bit    late_inputs;   // decoy inputs until 60% of each cycle

  // Random traffic mix
  typedef struct {
    int rd_num;      // ports issuing each cycle, or -1 to use rd_pct
    int rd_pct;
    int byp_pct;
    int ex_num;      // execute buses announcing each cycle, or -1 to use ex_pct
    int ex_pct;
    int wb_pct;      // writeback results that do not come from execute
    int cancel_pct;
    int int_pct;
    int dup_pct;
    int oor_pct;
    int stray_pct;   // valid data on a bus that was not announced
    int reg_limit;   // registers below this number only
  } mix_t;

  // AHB program
  typedef struct {
    int        kind;
    int        count;
    int        delay;
    bit        pre;
    bit        inject;
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_op_t;


  // FAILURE
  int error_count;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1);
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %s", text);
  endfunction

  // STIMULUS PROGRAM
  class prf_program;

    int    num_cycles;
    int    window_first;
    int    window_last;

    // CORE STIMULUS
    logic          s_rst_n     [MAX_CYCLES];
    logic [7:0]    s_rd_valid  [MAX_CYCLES];
    logic [55:0]   s_rd_preg   [MAX_CYCLES];
    logic [7:0]    s_dst_valid [MAX_CYCLES];
    logic [55:0]   s_dst_preg  [MAX_CYCLES];
    logic [7:0]    s_dst_int   [MAX_CYCLES];
    logic [7:0]    s_res_valid [MAX_CYCLES];
    logic [1023:0] s_res_data  [MAX_CYCLES];
    logic [7:0]    s_res_tag   [MAX_CYCLES];
    logic [7:0]    s_res_set   [MAX_CYCLES];  // bus carries a placed result
    int            hist        [MAX_CYCLES][COUNTERS];

    ahb_op_t ahb_queue[$];

    // RANDOM NUMBERS
    longint unsigned rng_state;

    function int unsigned rand32();
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int below(int n);
      return int'(rand32() % n);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction

    function logic [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function void stop(string reason);
      $display("BENCH FAIL %s", reason);
      $fatal(1);
    endfunction
  
    // STIMULUS HELPERS
    function bit normal(int c);
      return c >= 2 && s_rst_n[c-1] === 1'b1;
    endfunction

    function bit reset_cycle(int c);
      return c >= 2 && s_rst_n[c-1] === 1'b0;
    endfunction

    function int dst_of(int c, int b);
      return int'(s_dst_preg[c][7*b +: 7]);
    endfunction

    function int rd_of(int c, int p);
      return int'(s_rd_preg[c][7*p +: 7]);
    endfunction

    function void core_reset(int c, int len);
      for (int i = c; i < c + len; i++)
        s_rst_n[i] = 1'b0;
    endfunction

    function void announce(int c, int b, int preg, bit is_int);
      s_dst_valid[c][b] = 1'b1;
      s_dst_preg[c][7*b +: 7] = 7'(preg);
      s_dst_int[c][b] = is_int;
    endfunction

    function void put_result(int c, int b, bit valid, logic [127:0] data, bit tag);
      s_res_valid[c][b] = valid;
      s_res_data[c][128*b +: 128] = data;
      s_res_tag[c][b] = tag;
      s_res_set[c][b] = 1'b1;
    endfunction

    function void read(int c, int p, int preg);
      s_rd_valid[c][p] = 1'b1;
      s_rd_preg[c][7*p +: 7] = 7'(preg);
    endfunction

    function int free_writeback(int c);
      for (int w = 4; w < 8; w++)
        if (!s_dst_valid[c][w])
          return w;
      stop($sformatf("no free writeback bus for cycle %0d", c));
      return 4;
    endfunction

    // Result with data cycle c. A valid execute result is written back in c+1.
    function void result(int c, int b, int preg, bit is_int, bit valid, logic [127:0] data, bit tag);
      int w;
      announce(c - 1, b, preg, is_int);
      put_result(c, b, valid, data, tag);
      if (b < 4 && valid) begin
        w = free_writeback(c);
        announce(c, w, preg, is_int);
        put_result(c + 1, w, 1'b1, data, tag);
      end
    endfunction

    // Every register written once, four a cycle, from data cycle c+1
    function int preload(int c);
      for (int r = 0; r < NUM_PREGS; r++)
        result(c + 1 + r / 4, 4 + r % 4, r, 1'b0, 1'b1, rand128(), rand32() % 2 == 0);
      return c + 2 + NUM_PREGS / 4;
    endfunction

    // Reads of every register and every out-of-range number, eight a cycle
    function int sweep(int c);
      for (int r = 0; r < 128; r++)
        read(c + r / 8, r % 8, r);
      return c + 16;
    endfunction

    function bit announced_in(int c, int preg);
      for (int b = 0; b < 8; b++)
        if (s_dst_valid[c][b] && dst_of(c, b) == preg)
          return 1'b1;
      return 1'b0;
    endfunction

    function int pick_dest(int c, mix_t mix);
      int preg;
      int used [$];
      for (int b = 0; b < 8; b++)
        if (s_dst_valid[c][b])
          used.push_back(dst_of(c, b));
      if (used.size() > 0 && chance(mix.dup_pct))
        return used[below(used.size())];
      if (chance(mix.oor_pct))
        return NUM_PREGS + below(128 - NUM_PREGS);
      for (int tries = 0; tries < 64; tries++) begin
        preg = below(mix.reg_limit);
        if (!announced_in(c, preg))
          return preg;
      end
      return preg;
    endfunction

    // Traffic in cycles first to last; results and write-backs spill two cycles over.
    function void traffic(int first, int last, mix_t mix);
      int order [8];
      int count;
      int pick;
      int room;
      int targets [$];
      bit placed [8];
      for (int c = first; c <= last + 2; c++) begin
        // results of data cycle c
        for (int b = 0; b < 8; b++) begin
          placed[b] = 1'b0;
          if (s_res_set[c][b])
            continue;
          if (s_dst_valid[c-1][b]) begin
            put_result(c, b, !chance(mix.cancel_pct), rand128(), rand32() % 2 == 0);
            placed[b] = 1'b1;
          end else if (c <= last && chance(mix.stray_pct)) begin
            put_result(c, b, 1'b1, rand128(), rand32() % 2 == 0);
          end
        end

        // write-back of execute results
        for (int e = 0; e < 4; e++) begin
          if (placed[e] && s_res_valid[c][e]) begin
            pick = free_writeback(c);
            announce(c, pick, dst_of(c - 1, e), s_dst_int[c-1][e]);
            put_result(c + 1, pick, 1'b1, s_res_data[c][128*e +: 128], s_res_tag[c][e]);
          end
        end

        // new announcements
        if (c <= last) begin
          for (int w = 4; w < 8; w++)
            if (!s_dst_valid[c][w] && chance(mix.wb_pct))
              announce(c, w, pick_dest(c, mix), chance(mix.int_pct));
          for (int i = 0; i < 4; i++)
            order[i] = i;
          for (int i = 3; i > 0; i--) begin
            pick = below(i + 1);
            count = order[i];
            order[i] = order[pick];
            order[pick] = count;
          end
          // each execute result needs a free writeback bus in the next cycle
          room = 0;
          for (int w = 4; w < 8; w++)
            room += !s_dst_valid[c+1][w];
          count = 0;
          for (int i = 0; i < 4; i++) begin
            if (s_dst_valid[c][order[i]] || count >= room)
              continue;
            if (mix.ex_num >= 0 ? count < mix.ex_num : chance(mix.ex_pct)) begin
              announce(c, order[i], pick_dest(c, mix), chance(mix.int_pct));
              count++;
            end
          end
        end

        // reads of cycle c-1, bypassed from the announcements of cycle c
        if (c - 1 >= first && c - 1 <= last) begin
          targets.delete();
          for (int b = 0; b < 8; b++)
            if (s_dst_valid[c][b])
              targets.push_back(dst_of(c, b));
          for (int i = 0; i < 8; i++)
            order[i] = i;
          for (int i = 7; i > 0; i--) begin
            pick = below(i + 1);
            count = order[i];
            order[i] = order[pick];
            order[pick] = count;
          end
          count = 0;
          for (int i = 0; i < 8; i++) begin
            if (s_rd_valid[c-1][order[i]])
              continue;
            if (mix.rd_num >= 0 ? count < mix.rd_num : chance(mix.rd_pct)) begin
              count++;
              if (targets.size() > 0 && chance(mix.byp_pct)) begin
                read(c - 1, order[i], targets[below(targets.size())]);
              end else if (chance(mix.oor_pct)) begin
                read(c - 1, order[i], NUM_PREGS + below(128 - NUM_PREGS));
              end else begin
                pick = below(mix.reg_limit);
                for (int tries = 0; tries < 64 && announced_in(c, pick); tries++)
                  pick = below(mix.reg_limit);
                read(c - 1, order[i], pick);
              end
            end
          end
        end
      end
    endfunction

    // Idle ports and buses keep their last register numbers and data.
    function void hold_idle_fields();
      for (int c = 1; c < MAX_CYCLES; c++) begin
        for (int p = 0; p < 8; p++)
          if (!s_rd_valid[c][p])
            s_rd_preg[c][7*p +: 7] = s_rd_preg[c-1][7*p +: 7];
        for (int b = 0; b < 8; b++) begin
          if (!s_dst_valid[c][b]) begin
            s_dst_preg[c][7*b +: 7] = s_dst_preg[c-1][7*b +: 7];
            s_dst_int[c][b] = s_dst_int[c-1][b];
          end
          if (!s_res_set[c][b]) begin
            s_res_data[c][128*b +: 128] = s_res_data[c-1][128*b +: 128];
            s_res_tag[c][b] = s_res_tag[c-1][b];
          end
        end
      end
    endfunction

    function void count_idle();
      for (int i = 0; i < COUNTERS; i++)
        hist[0][i] = 0;
      for (int c = 1; c < MAX_CYCLES; c++) begin
        for (int i = 0; i < COUNTERS; i++)
          hist[c][i] = normal(c) ? hist[c-1][i] : 0;
        if (!normal(c))
          continue;
        if (s_rd_valid[c] == 8'h00 && s_dst_valid[c] == 8'h00 && s_res_valid[c] == 8'h00)
          hist[c][0]++;
        for (int p = 0; p < 8; p++)
          if (!s_rd_valid[c][p])
            hist[c][1+p]++;
        for (int w = 0; w < 4; w++)
          if (!s_dst_valid[c][4+w])
            hist[c][9+w]++;
      end
    endfunction

    // AHB PROGRAM HELPERS
    function ahb_op_t xfer(bit write, bit [11:0] addr, bit [31:0] wdata);
      ahb_op_t op;
      op = '{default: 0};
      op.kind = OP_XFER;
      op.sel = 1'b1;
      op.trans = 2'b10;
      op.write = write;
      op.addr = addr;
      op.size = 3'd2;
      op.wdata = wdata;
      return op;
    endfunction

    function void ahb_read(bit [11:0] addr);
      ahb_queue.push_back(xfer(1'b0, addr, 32'h0));
    endfunction

    function void ahb_write(bit [11:0] addr, bit [31:0] data);
      ahb_queue.push_back(xfer(1'b1, addr, data));
    endfunction

    function void ahb_idle(int n);
      ahb_op_t op;
      op = '{default: 0};
      op.kind = OP_IDLE;
      op.count = n;
      ahb_queue.push_back(op);
    endfunction

    function void ahb_wait_core(int c);
      ahb_op_t op;
      op = '{default: 0};
      op.kind = OP_WAIT;
      op.count = c;
      ahb_queue.push_back(op);
    endfunction

    // Fabric reset of len cycles, asserted delay cycles after it is reached
    function void ahb_fabric_reset(int delay, int len, bit pre, bit inject, ahb_op_t x);
      ahb_op_t op;
      op = x;
      op.kind = OP_FRESET;
      op.delay = delay;
      op.count = len;
      op.pre = pre;
      op.inject = inject;
      ahb_queue.push_back(op);
    endfunction

    function void ahb_snapshot_all();
      ahb_read(ADDR_SNAPSHOT);
      for (int i = 0; i < COUNTERS; i++)
        ahb_read(ADDR_COUNT0 + 12'(4 * i));
    endfunction

    function ahb_op_t random_xfer();
      ahb_op_t op;
      int kind;
      kind = below(16);
      case (kind)
        0, 1:    op = xfer(1'b0, ADDR_ID, 0);
        2, 3:    op = xfer(1'b0, ADDR_CONTROL, 0);
        4:       op = xfer(1'b1, ADDR_CONTROL, rand32());
        5, 6:    op = xfer(1'b0, ADDR_STATUS, 0);
        7:       op = xfer(1'b0, ADDR_SNAPSHOT, 0);
        8:       op = xfer(1'b0, ADDR_COUNT0 + 12'(4 * below(COUNTERS)), 0);
        9:       op = xfer(1'b1, 12'(4 * below(1024)), rand32());
        10, 11:  op = xfer(1'b0, 12'(4 * below(1024)), 0);
        12:      op = xfer(1'b1, below(2) == 1 ? ADDR_SNAPSHOT : ADDR_ID, rand32());
        13: begin
          op = xfer(below(2) == 1, 12'(rand32()), rand32());
          op.trans = below(2) == 1 ? 2'b00 : 2'b01;
        end
        14: begin
          op = xfer(below(2) == 1, 12'(rand32()), rand32());
          op.sel = 1'b0;
        end
        default: begin
          op = xfer(1'b0, ADDR_CONTROL, 0);
          op.trans = 2'b11;
        end
      endcase
      op.addr[1:0] = 2'(below(4));
      op.size = 3'(below(8));
      return op;
    endfunction

    // TEST PROGRAMS
    function mix_t quiet_mix();
      mix_t mix;
      mix = '{rd_num: -1, rd_pct: 0, byp_pct: 50, ex_num: -1, ex_pct: 0, wb_pct: 0,
              cancel_pct: 0, int_pct: 0, dup_pct: 0, oor_pct: 0, stray_pct: 0, reg_limit: NUM_PREGS};
      return mix;
    endfunction

    function mix_t random_mix();
      mix_t mix;
      mix = quiet_mix();
      mix.rd_pct = below(101);
      mix.byp_pct = below(101);
      mix.ex_pct = below(101);
      mix.wb_pct = below(60);
      mix.cancel_pct = below(30);
      mix.int_pct = below(30);
      mix.dup_pct = below(15);
      mix.oor_pct = below(10);
      mix.stray_pct = below(20);
      return mix;
    endfunction

    function void build_load(int ports, int buses);
      mix_t mix;
      mix = quiet_mix();
      mix.rd_num = ports;
      mix.ex_num = buses;
      num_cycles = 1400;
      window_first = 100;
      window_last = 1100;
      traffic(8, 1240, mix);
      ahb_read(ADDR_ID);
      ahb_read(ADDR_CONTROL);
      ahb_read(ADDR_STATUS);
      ahb_wait_core(1250);
      ahb_snapshot_all();
    endfunction

    function void build_idle();
      num_cycles = 1400;
      window_first = 100;
      window_last = 1100;
      ahb_read(ADDR_ID);
      ahb_read(ADDR_CONTROL);
      ahb_read(ADDR_STATUS);
      ahb_wait_core(1250);
      ahb_snapshot_all();
    endfunction

    function void build_hazards();
      int c;
      int n;
      logic [127:0] a;
      logic [127:0] b;
      c = preload(8);

      // two ports read one register, from the file and through the bypass
      for (int p = 0; p < 8; p++)
        read(c, p, 10);
      for (int p = 0; p < 8; p++)
        read(c + 4, p, 11);
      result(c + 6, 1, 11, 1'b0, 1'b1, rand128(), 1'b1);
      c += 12;

      // two writeback buses announce one register
      n = c + 4;
      result(n, 4, 12, 1'b0, 1'b1, rand128(), 1'b1);
      result(n, 7, 12, 1'b0, 1'b1, rand128(), 1'b0);
      read(n - 2, 0, 12);
      read(n - 2, 1, 12);
      read(n - 1, 2, 12);
      read(n + 4, 3, 12);
      c += 12;

      // two execute buses announce one register
      n = c + 4;
      result(n, 1, 13, 1'b0, 1'b1, rand128(), 1'b1);
      result(n, 3, 13, 1'b0, 1'b1, rand128(), 1'b0);
      read(n - 2, 4, 13);
      read(n - 1, 5, 13);
      read(n, 6, 13);
      read(n + 4, 7, 13);
      c += 12;

      // two write ports name one register
      n = c + 4;
      result(n, 5, 14, 1'b0, 1'b1, rand128(), 1'b0);
      result(n, 6, 14, 1'b0, 1'b1, rand128(), 1'b1);
      read(n - 2, 0, 14);
      read(n - 1, 1, 14);
      read(n + 4, 2, 14);
      c += 12;

      // execute owner, writeback also names the register
      n = c + 4;
      result(n, 6, 15, 1'b0, 1'b1, rand128(), 1'b0);
      result(n, 2, 15, 1'b0, 1'b1, rand128(), 1'b1);
      read(n - 2, 3, 15);
      read(n - 1, 4, 15);
      read(n + 4, 5, 15);
      c += 12;

      // cancelled execute owner, writeback also names the register
      n = c + 4;
      result(n, 5, 16, 1'b0, 1'b1, rand128(), 1'b1);
      result(n, 0, 16, 1'b0, 1'b0, rand128(), 1'b1);
      read(n - 2, 6, 16);
      read(n - 1, 7, 16);
      read(n + 4, 0, 16);
      c += 12;

      // cancelled owner alone
      n = c + 4;
      result(n, 4, 17, 1'b0, 1'b0, rand128(), 1'b1);
      read(n - 2, 1, 17);
      read(n - 1, 2, 17);
      read(n + 4, 3, 17);
      c += 12;

      // cancelled owner, a higher bus valid
      n = c + 4;
      result(n, 4, 18, 1'b0, 1'b0, rand128(), 1'b1);
      result(n, 7, 18, 1'b0, 1'b1, rand128(), 1'b1);
      read(n - 2, 4, 18);
      read(n - 1, 5, 18);
      read(n + 4, 6, 18);
      c += 12;

      // read and write of one register, write data cycle A+1, A+2 and A+3
      n = c + 4;
      read(n, 0, 19);
      result(n + 2, 5, 19, 1'b0, 1'b1, rand128(), 1'b1);
      read(n, 1, 20);
      result(n + 1, 6, 20, 1'b0, 1'b1, rand128(), 1'b1);
      read(n, 2, 21);
      result(n + 3, 7, 21, 1'b0, 1'b1, rand128(), 1'b1);
      read(n, 3, 22);
      result(n + 2, 0, 22, 1'b0, 1'b1, rand128(), 1'b1);
      read(n, 4, 23);
      result(n + 1, 3, 23, 1'b0, 1'b1, rand128(), 1'b1);
      read(n + 6, 5, 19);
      read(n + 6, 6, 20);
      read(n + 6, 7, 21);
      read(n + 7, 0, 22);
      read(n + 7, 1, 23);
      c += 16;

      // integer results, valid and cancelled
      n = c + 4;
      a = rand128();
      b = rand128();
      result(n, 5, 24, 1'b1, 1'b1, a | {64'hffff_0000_ffff_0000, 64'h0}, 1'b1);
      result(n, 2, 25, 1'b1, 1'b1, b | {64'h0000_ffff_0000_ffff, 64'h0}, 1'b1);
      result(n, 6, 26, 1'b1, 1'b0, rand128(), 1'b1);
      read(n - 2, 0, 24);
      read(n - 2, 1, 25);
      read(n - 2, 2, 26);
      read(n - 1, 3, 24);
      read(n - 1, 4, 25);
      read(n - 1, 5, 26);
      read(n + 4, 6, 24);
      read(n + 4, 7, 25);
      read(n + 5, 0, 26);
      c += 14;

      // out-of-range numbers, read alone, read through the bypass, written
      n = c + 4;
      read(n - 6, 0, 112);
      read(n - 6, 1, 127);
      read(n - 6, 2, 120);
      result(n, 4, 112, 1'b0, 1'b1, rand128(), 1'b1);
      result(n, 1, 127, 1'b0, 1'b1, rand128(), 1'b1);
      result(n, 6, 0, 1'b0, 1'b1, rand128(), 1'b0);
      read(n - 2, 3, 112);
      read(n - 2, 4, 127);
      read(n - 1, 5, 112);
      read(n + 4, 6, 112);
      read(n + 4, 7, 127);
      read(n + 4, 0, 0);
      read(n + 4, 1, 15);
      read(n + 4, 2, 48);
      c += 14;

      c = sweep(c);
      num_cycles = c + 40;
      ahb_read(ADDR_ID);
    endfunction

    function void build_first_access();
      int c;
      int w;
      int gaps [4] = '{2, 3, 5, 9};
      logic [127:0] value;
      c = preload(8);
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 8; i++) begin
          // first write after idle
          c += gaps[g];
          w = 4 + i % 4;
          for (int t = 0; t < 8; t++)
            value[16*t +: 16] = (i % 2 == 1) ? ~16'(rand32()) : 16'(rand32());
          result(c + 1, w, 30 + 8 * g + i, 1'b0, 1'b1, value, (i + g) % 2 == 0);
          c += 2;

          // first read after idle, on each port
          c += gaps[g];
          read(c, i, 30 + 8 * g + i);
          c += 4;

          // first read and first write together, the write through the bypass
          c += gaps[g];
          read(c, (i + 3) % 8, 70 + i);
          result(c + 2, i % 4 + (g % 2) * 4, 70 + i, 1'b0, 1'b1, rand128(), g % 2 == 1);
          c += 4;
        end
      end
      c += 4;
      c = sweep(c);
      num_cycles = c + 40;

      // same with the clock gates held open
      ahb_write(ADDR_CONTROL, 32'h1);
      ahb_read(ADDR_CONTROL);
      ahb_wait_core(c / 2);
      ahb_write(ADDR_CONTROL, 32'h0);
      ahb_read(ADDR_CONTROL);
    endfunction

    function void build_core_reset();
      mix_t mix;
      int last;
      int first;
      int c;
      mix = quiet_mix();
      mix.rd_pct = 60;
      mix.ex_pct = 60;
      mix.wb_pct = 30;
      mix.cancel_pct = 10;
      mix.int_pct = 10;
      mix.reg_limit = 96;
      c = preload(8);

      // long reset in mid-traffic
      last = c + 200;
      core_reset(last, 30);
      first = last + 31;
      result(last, 4, 100, 1'b0, 1'b1, rand128(), 1'b1);
      result(last, 2, 101, 1'b0, 1'b1, rand128(), 1'b1);
      result(last + 1, 7, 102, 1'b0, 1'b1, rand128(), 1'b1);
      result(last + 2, 6, 103, 1'b0, 1'b1, rand128(), 1'b1);
      result(first, 5, 104, 1'b0, 1'b1, rand128(), 1'b1);
      result(first, 1, 105, 1'b0, 1'b1, rand128(), 1'b1);
      result(first + 1, 6, 106, 1'b0, 1'b1, rand128(), 1'b1);
      read(last - 2, 0, 101);
      read(last - 1, 1, 100);
      read(last, 2, 100);
      read(first - 1, 3, 100);
      for (int p = 0; p < 8; p++)
        read(first, p, 100 + p);
      for (int p = 0; p < 7; p++)
        read(first + 6, p, 100 + p);
      c = sweep(first + 8);

      // no traffic between the reset and the end of the tag sweep
      traffic(last - 200, last - 1, mix);
      traffic(c + 4, c + 400, mix);

      // one-cycle reset, traffic running through it
      core_reset(c + 200, 1);
      c = c + 420;
      c = sweep(c);
      num_cycles = c + 160;

      // AHB traffic across both resets
      for (int i = 0; i < 8; i++) begin
        ahb_read(ADDR_STATUS);
        ahb_write(ADDR_CONTROL, 32'(i % 2));
        ahb_read(ADDR_CONTROL);
      end
      ahb_snapshot_all();
      ahb_wait_core(last - 4);
      for (int i = 0; i < 6; i++) begin
        ahb_read(ADDR_SNAPSHOT);
        ahb_read(ADDR_STATUS);
        ahb_read(ADDR_ID);
      end
      ahb_snapshot_all();
      for (int i = 0; i < 24; i++) begin
        ahb_read(ADDR_STATUS);
        ahb_write(ADDR_CONTROL, 32'(i % 2));
        ahb_read(ADDR_CONTROL);
        ahb_idle(below(6));
        if (i % 8 == 0)
          ahb_snapshot_all();
      end
    endfunction

    function void build_fabric_reset();
      mix_t mix;
      mix = quiet_mix();
      mix.rd_pct = 70;
      mix.ex_pct = 60;
      mix.wb_pct = 30;
      mix.cancel_pct = 10;
      mix.int_pct = 10;
      mix.dup_pct = 5;
      mix.oor_pct = 3;
      traffic(8, 1500, mix);
      num_cycles = 1560;

      for (int round = 0; round < 2; round++) begin
        ahb_write(ADDR_CONTROL, 32'h1);
        ahb_read(ADDR_CONTROL);
        ahb_snapshot_all();

        // a snapshot read waiting when the reset arrives
        ahb_read(ADDR_SNAPSHOT);
        ahb_fabric_reset(round, 2 + 3 * round, 1'b0, 1'b1, xfer(1'b1, ADDR_CONTROL, 32'h1));

        // back-to-back snapshot reads from the first normal cycle
        ahb_read(ADDR_SNAPSHOT);
        ahb_read(ADDR_SNAPSHOT);
        ahb_read(ADDR_CONTROL);
        ahb_snapshot_all();
        ahb_idle(20);

        // a write whose address phase ends on the first low edge
        ahb_write(ADDR_CONTROL, 32'h1);
        ahb_fabric_reset(0, 2, 1'b1, 1'b0, xfer(1'b1, ADDR_CONTROL, 32'h1));
        ahb_read(ADDR_CONTROL);
        ahb_read(ADDR_ID);
        ahb_idle(10);

        // a snapshot read presented in a reset cycle
        ahb_fabric_reset(1, 3, 1'b0, 1'b1, xfer(1'b0, ADDR_SNAPSHOT, 32'h0));
        ahb_read(ADDR_ID);
        ahb_snapshot_all();
        ahb_idle(40);
      end
    endfunction

    function void build_ahb();
      mix_t mix;
      ahb_op_t other;
      int start;
      mix = quiet_mix();
      mix.rd_pct = 50;
      mix.ex_pct = 50;
      mix.wb_pct = 20;
      mix.cancel_pct = 10;
      mix.int_pct = 10;
      traffic(8, 2300, mix);
      num_cycles = 2360;

      // registers under traffic
      ahb_read(ADDR_ID);
      ahb_read(ADDR_CONTROL);
      ahb_write(ADDR_CONTROL, 32'hffff_ffff);
      ahb_read(ADDR_CONTROL);
      ahb_write(ADDR_CONTROL, 32'hffff_fffe);
      ahb_read(ADDR_CONTROL);
      ahb_read(ADDR_STATUS);

      // transfers for another slave leave the registers alone
      other = xfer(1'b1, ADDR_CONTROL, 32'h1);
      other.sel = 1'b0;
      ahb_queue.push_back(other);
      ahb_read(ADDR_CONTROL);
      other = xfer(1'b0, ADDR_SNAPSHOT, 32'h0);
      other.sel = 1'b0;
      ahb_queue.push_back(other);
      ahb_read(ADDR_CONTROL);

      ahb_snapshot_all();
      for (int i = 0; i < 60; i++)
        ahb_queue.push_back(random_xfer());
      ahb_snapshot_all();

      // snapshot requests before, across and after each core reset
      for (int k = 0; k < 6; k++) begin
        start = 500 + 300 * k;
        core_reset(start, 50);
        ahb_wait_core(start - 10 + 2 * k);
        ahb_read(ADDR_SNAPSHOT);
        ahb_read(ADDR_STATUS);
        ahb_wait_core(start - 3 + k);
        ahb_read(ADDR_SNAPSHOT);
        ahb_wait_core(start + 12);
        ahb_read(ADDR_STATUS);
        ahb_read(ADDR_SNAPSHOT);
        ahb_read(ADDR_COUNT0 + 12'(4 * k));
        ahb_wait_core(start + 46 + k);
        ahb_read(ADDR_SNAPSHOT);
        ahb_wait_core(start + 54 + k);
        ahb_snapshot_all();
        ahb_read(ADDR_STATUS);
        for (int i = 0; i < 20; i++)
          ahb_queue.push_back(random_xfer());
      end
    endfunction

    function void build_random();
      int c;
      int len;
      c = preload(8);
      while (c < 2600) begin
        len = 40 + below(200);
        traffic(c, c + len, random_mix());
        c += len + 3;
        if (chance(25)) begin
          core_reset(c - 2 - below(4), 1 + below(6));
          c += 10;
        end
      end
      num_cycles = c + 40;
      for (int i = 0; i < 220; i++) begin
        if (chance(3))
          ahb_fabric_reset(below(3), 2 + below(4), chance(50), chance(50), random_xfer());
        else if (chance(10))
          ahb_idle(below(8));
        else
          ahb_queue.push_back(random_xfer());
      end
      ahb_snapshot_all();
    endfunction

  endclass

  prf_program st;

  // CORE SCOREBOARD
  logic [127:0] file_data  [NUM_PREGS];
  logic         file_tag   [NUM_PREGS];
  bit           file_known [NUM_PREGS];

  // expectation for the next cycle, per port
  bit           e_valid     [8];
  int           e_tag_mode  [8];  // 0 value, 1 hold, 2 free
  logic         e_tag       [8];
  int           e_data_mode [8];
  logic [127:0] e_data      [8];

  logic [1023:0] prev_data;
  logic [7:0]    prev_tag;
  int            first_judged;
  int            core_edges;
  realtime       edge_time [MAX_CYCLES];

  longint operand_count;
  longint write_count;
  int     seen_file;
  int     seen_bypass;
  int     seen_cancelled;
  int     seen_integer;
  int     seen_shared;     // owner with a higher bus naming the same register
  int     seen_out_of_range;
  int     seen_held;
  int     snapshots_ok;

  function automatic bit owns(int c, int b);
    if (!st.s_dst_valid[c][b])
      return 1'b0;
    for (int i = 0; i < b; i++)
      if (st.s_dst_valid[c][i] && st.dst_of(c, i) == st.dst_of(c, b))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_outputs(int c);
    if (first_judged == 0 || c < first_judged)
      return;
    for (int p = 0; p < 8; p++) begin
      if (opd_valid[p] !== e_valid[p])
        report_error($sformatf("cycle %0d port %0d opd_valid expected %0d seen %b", c, p, e_valid[p], opd_valid[p]));
      if (e_tag_mode[p] == 0 && opd_tag[p] !== e_tag[p])
        report_error($sformatf("cycle %0d port %0d opd_tag expected %b seen %b", c, p, e_tag[p], opd_tag[p]));
      if (e_tag_mode[p] == 1 && opd_tag[p] !== prev_tag[p])
        report_error($sformatf("cycle %0d port %0d opd_tag not held: was %b seen %b", c, p, prev_tag[p], opd_tag[p]));
      if (e_data_mode[p] == 0 && opd_data[128*p +: 128] !== e_data[p])
        report_error($sformatf("cycle %0d port %0d opd_data expected %h seen %h", c, p, e_data[p], opd_data[128*p +: 128]));
      if (e_data_mode[p] == 1 && c >= first_judged + 1 && opd_data[128*p +: 128] !== prev_data[128*p +: 128])
        report_error($sformatf("cycle %0d port %0d opd_data not held: was %h seen %h", c, p, prev_data[128*p +: 128], opd_data[128*p +: 128]));
    end
  endfunction

  function automatic void predict(int c);
    int a;
    int preg;
    int owner;
    bit issued;
    logic [127:0] data;
    logic tag;
    a = c - 2;
    for (int p = 0; p < 8; p++) begin
      issued = a >= 1 && st.s_rd_valid[a][p];
      preg = st.rd_of(a < 0 ? 0 : a, p);
      e_tag_mode[p] = 1;
      e_data_mode[p] = 1;
      e_valid[p] = 1'b0;
      if (st.reset_cycle(c)) begin
        e_tag_mode[p] = 0;
        e_tag[p] = 1'b0;
        e_data_mode[p] = issued ? 2 : 1;
      end else if (!issued) begin
        seen_held++;
      end else if (!(st.normal(a) && st.normal(a + 1) && st.normal(c))) begin
        e_data_mode[p] = 2;
      end else begin
        owner = -1;
        for (int b = 0; b < 8; b++)
          if (owner < 0 && st.s_dst_valid[c-1][b] && st.dst_of(c - 1, b) == preg)
            owner = b;
        if (owner >= 0) begin
          seen_bypass++;
          seen_cancelled += !st.s_res_valid[c][owner];
          seen_integer += st.s_dst_int[c-1][owner];
          seen_out_of_range += preg >= NUM_PREGS;
          for (int b = owner + 1; b < 8; b++)
            if (st.s_dst_valid[c-1][b] && st.dst_of(c - 1, b) == preg)
              seen_shared++;
          data = st.s_res_data[c][128*owner +: 128];
          tag = st.s_res_tag[c][owner];
          if (st.s_dst_int[c-1][owner]) begin
            data[127:64] = 64'h0;
            tag = 1'b0;
          end
          if (!st.s_res_valid[c][owner])
            tag = 1'b0;
          e_valid[p] = st.s_res_valid[c][owner];
          e_tag_mode[p] = 0;
          e_tag[p] = tag;
          e_data_mode[p] = 0;
          e_data[p] = data;
        end else begin
          seen_file++;
          e_valid[p] = 1'b1;
          e_tag_mode[p] = 0;
          e_data_mode[p] = 0;
          if (preg >= NUM_PREGS) begin
            seen_out_of_range++;
            e_tag[p] = 1'b0;
            e_data[p] = 128'h0;
          end else begin
            e_tag[p] = file_tag[preg];
            e_data[p] = file_data[preg];
            if (file_tag[preg] === 1'bx)
              e_tag_mode[p] = 2;
            if (!file_known[preg])
              e_data_mode[p] = 2;
          end
        end
      end
    end
  endfunction

  function automatic void write_file(int c);
    int preg;
    logic [127:0] data;
    logic tag;
    if (st.normal(c) && st.normal(c - 1)) begin
      for (int b = 4; b < 8; b++) begin
        if (!owns(c - 1, b) || !st.s_res_valid[c][b])
          continue;
        preg = st.dst_of(c - 1, b);
        if (preg >= NUM_PREGS)
          continue;
        if (c >= st.window_first && c <= st.window_last)
          write_count++;
        data = st.s_res_data[c][128*b +: 128];
        tag = st.s_res_tag[c][b];
        if (st.s_dst_int[c-1][b]) begin
          data[127:64] = 64'h0;
          tag = 1'b0;
        end
        file_data[preg] = data;
        file_tag[preg] = tag;
        file_known[preg] = 1'b1;
      end
    end
    if (st.reset_cycle(c)) begin
      for (int r = 0; r < NUM_PREGS; r++)
        file_tag[r] = 1'b0;
      if (first_judged == 0)
        first_judged = c + 1;
    end
  endfunction

  // The core must write a valid execute result back in the next cycle.
  function automatic void check_stimulus(int c);
    bit found;
    if (c < 3 || !st.normal(c - 1) || !st.normal(c - 2))
      return;
    for (int e = 0; e < 4; e++) begin
      if (!st.s_dst_valid[c-2][e] || !st.s_res_valid[c-1][e])
        continue;
      found = 1'b0;
      for (int w = 4; w < 8; w++)
        if (st.s_dst_valid[c-1][w] && st.dst_of(c - 1, w) == st.dst_of(c - 2, e) && st.s_dst_int[c-1][w] == st.s_dst_int[c-2][e]
            && st.s_res_valid[c][w] && st.s_res_data[c][128*w +: 128] == st.s_res_data[c-1][128*e +: 128]
            && st.s_res_tag[c][w] == st.s_res_tag[c-1][e])
          found = 1'b1;
      if (!found)
        bench_fail($sformatf("stimulus: execute bus %0d result of cycle %0d not written back in cycle %0d", e, c - 1, c));
    end
  endfunction

  function automatic string lower_hex(string text);
    string out;
    out = text;
    for (int i = 0; i < out.len(); i++)
      if (out[i] == "X" || out[i] == "Z" || out[i] == "z")
        out[i] = "x";
    return out;
  endfunction

  function automatic void print_trace(int c);
    $display("TRACE %0d %s", c, lower_hex($sformatf("%h %h %h %h %h %h %h %h %h %h %h %h",
             rst_n, iss_rd_valid, iss_rd_preg, iss_dst_valid, iss_dst_preg, iss_dst_int,
             res_valid, res_data, res_tag, opd_valid, opd_data, opd_tag)));
  endfunction

  task automatic drive_core(int c);
    rst_n         = st.s_rst_n[c];
    iss_rd_valid  = st.s_rd_valid[c];
    iss_rd_preg   = st.s_rd_preg[c];
    iss_dst_valid = st.s_dst_valid[c];
    iss_dst_preg  = st.s_dst_preg[c];
    iss_dst_int   = st.s_dst_int[c];
    res_valid     = st.s_res_valid[c];
    res_data      = st.s_res_data[c];
    res_tag       = st.s_res_tag[c];
  endtask

  // The decoy is the complement of every input but the reset, so that a flop
  // or clock gate that samples at the falling edge takes a value that the
  // model never expects. The reset arrives from a synchronizer and keeps its value.
  task automatic drive_decoy(int c);
    drive_core(c);
    {iss_rd_valid, iss_rd_preg, iss_dst_valid, iss_dst_preg, iss_dst_int, res_valid, res_data, res_tag} =
      ~{iss_rd_valid, iss_rd_preg, iss_dst_valid, iss_dst_preg, iss_dst_int, res_valid, res_data, res_tag};
  endtask

  // AHB SCOREBOARD
  bit        ahb_done;
  bit [31:0] control;
  int        count_mode;       // 0 zero after reset, 1 from a snapshot
  int        count_cycles [$];
  int        last_fabric_reset;
  int        errors_seen;
  int        waits_abandoned;

  function automatic bit any_reset(int first, int last);
    for (int k = first; k <= last; k++)
      if (k < 2 || st.reset_cycle(k))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_normal(int first, int last);
    for (int k = first; k <= last; k++)
      if (k < 2 || st.normal(k))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_count(int f, int index, logic [31:0] value);
    int kept [$];
    if (count_mode == 0) begin
      if (value !== 32'h0)
        report_error($sformatf("fabric cycle %0d COUNT%0d expected 0 seen %h", f, index, value));
      return;
    end
    foreach (count_cycles[i])
      if (value === 32'(st.hist[count_cycles[i]][index]))
        kept.push_back(count_cycles[i]);
    if (kept.size() == 0)
      report_error($sformatf("fabric cycle %0d COUNT%0d seen %0d, outside the snapshot window (%0d to %0d)",
                             f, index, value, st.hist[count_cycles[0]][index], st.hist[count_cycles[$]][index]));
    else
      count_cycles = kept;
  endfunction

  function automatic void check_read(int f, ahb_op_t op, int core_first, int core_now, logic [31:0] value);
    int lag_first;
    bit [9:0] word;
    word = op.addr[11:2];
    case (word)
      10'h000: begin
        if (value !== {16'h5052, 8'(NUM_PREGS), 8'h01})
          report_error($sformatf("fabric cycle %0d ID expected %h seen %h", f, {16'h5052, 8'(NUM_PREGS), 8'h01}, value));
      end
      10'h001: begin
        if (value !== {31'h0, control[0]})
          report_error($sformatf("fabric cycle %0d CONTROL expected %h seen %h", f, {31'h0, control[0]}, value));
      end
      10'h002: begin
        lag_first = core_first - int'($ceil(4.0 * FAB_PERIOD / period_ns)) - 2;
        if (lag_first < 1)
          lag_first = 1;
        if (value[31:1] !== 31'h0 || ^value[0] === 1'bx)
          report_error($sformatf("fabric cycle %0d STATUS seen %h", f, value));
        else if (f - last_fabric_reset > 5) begin
          if (value[0] && !any_reset(lag_first, core_now))
            report_error($sformatf("fabric cycle %0d STATUS.CORE_RESET seen 1, core normal in cycles %0d to %0d", f, lag_first, core_now));
          if (!value[0] && !any_normal(lag_first, core_now))
            report_error($sformatf("fabric cycle %0d STATUS.CORE_RESET seen 0, core in reset in cycles %0d to %0d", f, lag_first, core_now));
        end
      end
      default: begin
        if (int'(word) >= 'h40 && int'(word) < 'h40 + COUNTERS)
          check_count(f, int'(word) - 'h40, value);
        else if (value !== 32'h0)
          report_error($sformatf("fabric cycle %0d unmapped address %h expected 0 seen %h", f, op.addr, value));
      end
    endcase
  endfunction

  function automatic bit is_snapshot_read(ahb_op_t op);
    return !op.write && op.addr[11:2] == ADDR_SNAPSHOT[11:2];
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(fab_phase_ps / 1000.0);
    forever begin
      #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
    end
  endtask

  task automatic count_edges();
    forever begin
      @(posedge clk);
      core_edges++;
      edge_time[core_edges] = $realtime;
    end
  endtask

  // INPUTS AT TIME ZERO
  task automatic reset_inputs();
    clk = 1'b0;
    fab_clk = 1'b0;
    core_edges = 0;
    rst_n = 1'b0;
    iss_rd_valid = '0;
    iss_rd_preg = '0;
    iss_dst_valid = '0;
    iss_dst_preg = '0;
    iss_dst_int = '0;
    res_valid = '0;
    res_data = '0;
    res_tag = '0;
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // CORE PROCESS
  initial begin : core_main
    real requested;
    real drive_delay;
    real true_delay;
    real margin;
    int ones;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps))
      fab_phase_ps = 0;
    requested = 1.176;
    if ($value$plusargs("period_ns=%f", requested) && requested <= 0.0)
      bench_fail("period_ns must be positive");
    trace_on = $test$plusargs("trace");
    late_inputs = $test$plusargs("late_inputs");
    reset_inputs();
    st = new();
    st.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (st.rng_state == 0)
      st.rng_state = 1;

    for (int c = 0; c < MAX_CYCLES; c++) begin
      st.s_rst_n[c] = 1'b1;
      st.s_rd_valid[c] = '0;
      st.s_rd_preg[c] = '0;
      st.s_dst_valid[c] = '0;
      st.s_dst_preg[c] = '0;
      st.s_dst_int[c] = '0;
      st.s_res_valid[c] = '0;
      st.s_res_data[c] = '0;
      st.s_res_tag[c] = '0;
      st.s_res_set[c] = '0;
    end
    for (int r = 0; r < NUM_PREGS; r++) begin
      file_data[r] = 'x;
      file_tag[r] = 1'bx;
      file_known[r] = 1'b0;
    end
    st.core_reset(1, 4);
    st.window_first = 0;
    st.window_last = -1;
    operand_count = 0;
    write_count = 0;
    seen_file = 0;
    seen_bypass = 0;
    seen_cancelled = 0;
    seen_integer = 0;
    seen_shared = 0;
    seen_out_of_range = 0;
    seen_held = 0;
    snapshots_ok = 0;
    first_judged = 0;
    error_count = 0;
    prev_data = '0;
    prev_tag = '0;
    st.ahb_queue.delete();
    st.ahb_fabric_reset(0, 4, 1'b0, 1'b0, st.xfer(1'b0, 12'h0, 32'h0));

    case (test_name)
      "workload":     st.build_load(8, 4);
      "half":         st.build_load(4, 2);
      "idle":         st.build_idle();
      "hazards":      st.build_hazards();
      "first_access": st.build_first_access();
      "core_reset":   st.build_core_reset();
      "fabric_reset": st.build_fabric_reset();
      "ahb":          st.build_ahb();
      "random":       st.build_random();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (st.num_cycles + 4 >= MAX_CYCLES)
      bench_fail("program longer than the stimulus arrays");
    st.hold_idle_fields();
    st.count_idle();
    for (int p = 0; p < 8; p++) begin
      e_valid[p] = 1'b0;
      e_tag_mode[p] = 2;
      e_tag[p] = 1'b0;
      e_data_mode[p] = 2;
      e_data[p] = '0;
    end

    $display("test %s seed %0d period_ns %0.3f fab_phase_ps %0d late_inputs %0d cycles %0d",
             test_name, seed, requested, fab_phase_ps, late_inputs, st.num_cycles);
    drive_delay = requested * 0.15;
    true_delay = requested * 0.6;
    margin = requested * 0.05;

    fork
      begin : watchdog
        #((st.num_cycles + 400) * requested * 2.0 + 2000.0);
        bench_fail("watchdog: the run did not end");
      end
    join_none

    period_ns = requested;
    fork
      run_core_clock();
      run_fabric_clock();
      count_edges();
      run_ahb();
    join_none
    drive_core(1);
    #(period_ns / 2.0 - margin);
    for (int c = 1; c <= st.num_cycles; c++) begin
      if (c > 1) begin
        @(posedge clk);
        #(drive_delay);
        if (late_inputs) begin
          drive_decoy(c);
          #(true_delay - drive_delay);
          drive_core(c);
          #(period_ns - true_delay - margin);
        end else begin
          drive_core(c);
          #(period_ns - drive_delay - margin);
        end
      end
      if (trace_on)
        print_trace(c);
      check_outputs(c);
      check_stimulus(c);
      if (c >= st.window_first + 3 && c <= st.window_last + 3)
        for (int p = 0; p < 8; p++)
          operand_count += (opd_valid[p] === 1'b1);
      predict(c);
      write_file(c);
      prev_data = opd_data;
      prev_tag = opd_tag;
      if (error_count > 0)
        bench_fail($sformatf("%0d mismatches, first at cycle %0d or before", error_count, c));
    end

    if (!ahb_done)
      bench_fail($sformatf("AHB program not finished, %0d operations left", st.ahb_queue.size()));
    if (test_name == "ahb" && errors_seen == 0)
      bench_fail("no SNAPSHOT read ended with ERROR");
    if (test_name == "fabric_reset" && waits_abandoned == 0)
      bench_fail("no waiting SNAPSHOT read was abandoned by a fabric reset");
    if (test_name == "core_reset" && errors_seen == 0)
      bench_fail("no SNAPSHOT read ended with ERROR");
    if (st.window_last >= st.window_first) begin
      $display("FIGURE operands_per_cycle %0.3f", real'(operand_count) / real'(st.window_last - st.window_first + 1));
      $display("FIGURE writes_per_cycle %0.3f", real'(write_count) / real'(st.window_last - st.window_first + 1));
      $display("FIGURE window_start_ns %0.3f", edge_time[st.window_first - 1]);
      $display("FIGURE window_end_ns %0.3f", edge_time[st.window_last]);
    end
    $display("FIGURE cycles %0d", st.num_cycles);
    $display("operands checked: %0d from the file, %0d bypassed (%0d cancelled, %0d integer, %0d shared), %0d out of range, %0d held",
             seen_file, seen_bypass, seen_cancelled, seen_integer, seen_shared, seen_out_of_range, seen_held);
    $display("snapshots: %0d OKAY, %0d ERROR, %0d abandoned while waiting", snapshots_ok, errors_seen, waits_abandoned);
    $display("BENCH PASS");
    $finish;
  end

  // AHB MASTER AND CHECKS
  task automatic run_ahb();
    ahb_op_t a_op;
    ahb_op_t d_op;
    ahb_op_t r_op;
    bit      a_busy;
    bit      hold;
    bit      d_busy;
    bit      d_error;
    int      d_cycles;
    int      a_core;
    int      d_core;
    int      f;
    int      judged;
    bit      rst_prev;
    bit      rst_now;
    bit      in_reset;
    int      reset_start;
    int      reset_left;
    int      core_now;
    logic    ready;
    logic    resp;
    logic [31:0] rdata;
    logic [51:0] fabric_inputs;
    real     decoy_time;

    ahb_done = 1'b0;
    control = 32'h0;
    count_mode = 0;
    count_cycles.delete();
    last_fabric_reset = 0;
    errors_seen = 0;
    waits_abandoned = 0;
    a_busy = 1'b0;
    hold = 1'b0;
    d_busy = 1'b0;
    d_error = 1'b0;
    d_cycles = 0;
    a_core = 0;
    d_core = 0;
    rst_prev = 1'b0;
    reset_start = 0;
    reset_left = 0;
    judged = 0;
    a_op = '{default: 0};
    d_op = '{default: 0};
    r_op = '{default: 0};

    for (f = 1; ; f++) begin
      if (f > 1) begin
        @(posedge fab_clk);
        #(0.3);
      end
      in_reset = f >= 2 && !rst_prev;
      core_now = core_edges + 1;

      // next address phase
      if (in_reset) begin
        hold = 1'b0;
        a_busy = 1'b0;
      end
      if (!hold && !in_reset) begin
        a_busy = 1'b0;
        if (reset_left == 0) begin
          while (st.ahb_queue.size() > 0 && !a_busy) begin
            if (st.ahb_queue[0].kind == OP_WAIT) begin
              if (core_now < st.ahb_queue[0].count)
                break;
              void'(st.ahb_queue.pop_front());
            end else if (st.ahb_queue[0].kind == OP_IDLE) begin
              if (st.ahb_queue[0].count <= 0) begin
                void'(st.ahb_queue.pop_front());
              end else begin
                st.ahb_queue[0].count--;
                break;
              end
            end else if (st.ahb_queue[0].kind == OP_FRESET) begin
              r_op = st.ahb_queue.pop_front();
              reset_start = r_op.delay;
              reset_left = r_op.count;
              if (r_op.pre && r_op.delay == 0) begin
                a_op = r_op;
                a_op.kind = OP_XFER;
                a_busy = 1'b1;
              end
              break;
            end else begin
              a_op = st.ahb_queue.pop_front();
              a_busy = 1'b1;
            end
          end
        end
        if (a_busy)
          a_core = core_now;
      end

      // fabric reset line
      rst_now = 1'b1;
      if (reset_left > 0) begin
        if (reset_start > 0) begin
          reset_start--;
        end else begin
          rst_now = 1'b0;
          reset_left--;
        end
      end
      if (in_reset && rst_now && r_op.inject) begin
        a_op = r_op;
        a_op.kind = OP_XFER;
        a_busy = 1'b1;
        r_op.inject = 1'b0;
      end

      fabric_inputs = {rst_now, a_busy ? a_op.sel : 1'b0, a_busy ? a_op.addr : 12'h0, a_busy ? a_op.trans : 2'b00,
                       a_busy ? a_op.write : 1'b0, a_busy ? a_op.size : 3'd2, d_busy && d_op.write ? d_op.wdata : 32'h0};
      ahb_done = st.ahb_queue.size() == 0 && !a_busy && !d_busy && reset_left == 0;

      // decoy until 60% of the fabric cycle, with the reset kept
      decoy_time = 0.0;
      if (late_inputs && f > 1) begin
        {fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = fabric_inputs ^ {1'b0, {51{1'b1}}};
        decoy_time = 0.6 * FAB_PERIOD - 0.3;
        #(decoy_time);
      end
      {fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = fabric_inputs;

      // sample just before the edge that ends this fabric cycle
      if (f == 1)
        #(fab_phase_ps / 1000.0 + FAB_PERIOD / 2.0 - 0.1);
      else
        #(FAB_PERIOD - 0.4 - decoy_time);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      core_now = core_edges + 1;
      if (judged == 0 && in_reset)
        judged = f;

      if (judged == 0) begin
        // not judged before the first fabric reset cycle
      end else if (in_reset) begin
        if (ready !== 1'b1 || resp !== 1'b0 || rdata !== 32'h0)
          report_error($sformatf("fabric cycle %0d in reset: hreadyout %b hresp %b hrdata %h", f, ready, resp, rdata));
        if (d_busy && is_snapshot_read(d_op) && d_cycles > 0)
          waits_abandoned++;
        d_busy = 1'b0;
        control = 32'h0;
        count_mode = 0;
        last_fabric_reset = f;
      end else if (d_busy) begin
        d_cycles++;
        if (is_snapshot_read(d_op)) begin
          if (d_error) begin
            if (ready !== 1'b1 || resp !== 1'b1)
              report_error($sformatf("fabric cycle %0d second ERROR cycle: hreadyout %b hresp %b", f, ready, resp));
            if (!any_reset(d_core - 1, core_now))
              report_error($sformatf("fabric cycle %0d SNAPSHOT ended with ERROR, core normal in cycles %0d to %0d", f, d_core - 1, core_now));
            errors_seen++;
            d_busy = 1'b0;
          end else if (ready === 1'b0 && resp === 1'b0) begin
            if (d_cycles >= 12)
              report_error($sformatf("fabric cycle %0d SNAPSHOT read still waiting after %0d cycles", f, d_cycles));
          end else if (ready === 1'b0 && resp === 1'b1) begin
            d_error = 1'b1;
          end else if (ready === 1'b1 && resp === 1'b0) begin
            if (!any_normal(d_core - 1, core_now)) begin
              report_error($sformatf("fabric cycle %0d SNAPSHOT ended OKAY, core in reset in cycles %0d to %0d", f, d_core - 1, core_now));
            end else begin
              count_cycles.delete();
              for (int k = d_core - 1; k <= core_now; k++)
                count_cycles.push_back(k < 0 ? 0 : k);
              count_mode = 1;
                        snapshots_ok++;
              check_count(f, 0, rdata);
            end
            d_busy = 1'b0;
          end else begin
            report_error($sformatf("fabric cycle %0d SNAPSHOT data phase: hreadyout %b hresp %b", f, ready, resp));
            d_busy = 1'b0;
          end
        end else begin
          if (ready !== 1'b1 || resp !== 1'b0)
            report_error($sformatf("fabric cycle %0d data phase of %s %h: hreadyout %b hresp %b",
                                   f, d_op.write ? "write" : "read", d_op.addr, ready, resp));
          if (d_op.write && d_op.addr[11:2] == ADDR_CONTROL[11:2])
            control = {31'h0, d_op.wdata[0]};
          if (!d_op.write)
            check_read(f, d_op, d_core, core_now, rdata);
          d_busy = 1'b0;
        end
      end else if (ready !== 1'b1 || resp !== 1'b0) begin
        report_error($sformatf("fabric cycle %0d no transfer in data phase: hreadyout %b hresp %b", f, ready, resp));
      end

      // address phase taken at this edge
      hold = 1'b0;
      if (a_busy && !in_reset && judged != 0) begin
        if (ready !== 1'b1) begin
          hold = 1'b1;
        end else if (a_op.sel && a_op.trans[1]) begin
          d_busy = 1'b1;
          d_op = a_op;
          d_error = 1'b0;
          d_cycles = 0;
          d_core = a_core;
        end
      end
      rst_prev = rst_now;
      if (error_count > 0)
        bench_fail($sformatf("%0d AHB mismatches, first at fabric cycle %0d or before", error_count, f));
    end
  endtask

endmodule
