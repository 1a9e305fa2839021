// AHB-Lite slave with the control, status and idle counter registers.
module prf_ahb_slave #(
  parameter int NUM_PREGS = 112
) (
  input  logic         fab_clk,
  input  logic         scan_en,
  input  logic         fab_reset,
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,     // word address only
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,    // CONTROL has one bit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         core_reset,    // core clock domain
  output logic         gate_force,
  output logic         request,
  input  logic         ack,           // core clock domain
  input  logic         ack_core_reset,
  input  logic [415:0] hold
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CONTROL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] SNAPSHOT_INDEX = 10'h004;
  localparam logic [9:0] COUNT_INDEX = 10'h040;
  localparam logic [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd1};

  typedef enum logic [2:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_DONE,
    SNAP_ERROR_FIRST,
    SNAP_ERROR_SECOND
  } snap_state_t;

  // CROSSINGS
  logic ack_sync;
  logic status_core_reset;

  prf_sync u_ack_sync (
    .clk   (fab_clk),
    .clear (fab_reset),
    .d     (ack),
    .q     (ack_sync)
  );

  prf_sync u_status_sync (
    .clk   (fab_clk),
    .clear (1'b0),
    .d     (core_reset),
    .q     (status_core_reset)
  );

  // ADDRESS PHASE
  logic       accept;
  logic       snapshot_read;
  logic       phase_valid_q;
  logic       phase_write_q;
  logic [9:0] phase_index_q;
  logic       phase_clk;

  assign accept = ~fab_reset & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign snapshot_read = accept & ~ahb_hwrite & (ahb_haddr[11:2] == SNAPSHOT_INDEX);

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      phase_valid_q <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid_q <= accept;
    end
  end

  prf_clock_gate u_phase_gate (
    .clk         (fab_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_write_q <= ahb_hwrite;
    phase_index_q <= ahb_haddr[11:2];
  end

  // CONTROL REGISTER
  logic write_control;
  logic control_clk;

  assign write_control = ~fab_reset & phase_valid_q & phase_write_q & (phase_index_q == CONTROL_INDEX);

  prf_clock_gate u_control_gate (
    .clk         (fab_clk),
    .enable      (write_control | fab_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    gate_force <= ~fab_reset & ahb_hwdata[0];
  end

  // SNAPSHOT HANDSHAKE
  // The hold register is stable once the acknowledge is seen here, so it is read without synchronizer.
  snap_state_t snap_state_q;
  logic        answered;
  logic        load_counts;

  assign answered = (snap_state_q == SNAP_WAIT) & (ack_sync == request);
  assign load_counts = answered & ~ack_core_reset;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      request <= 1'b0;
    end else if (snapshot_read) begin
      request <= ~request;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      snap_state_q <= SNAP_IDLE;
    end else begin
      case (snap_state_q)
        SNAP_WAIT: begin
          if (answered) begin
            snap_state_q <= ack_core_reset ? SNAP_ERROR_FIRST : SNAP_DONE;
          end
        end
        SNAP_ERROR_FIRST: begin
          snap_state_q <= SNAP_ERROR_SECOND;
        end
        default: begin
          snap_state_q <= snapshot_read ? SNAP_WAIT : SNAP_IDLE;
        end
      endcase
    end
  end

  // COUNT REGISTERS
  logic [12:0][31:0] count;

  for (genvar c = 0; c < 13; c++) begin : g_count
    logic        count_clk;
    logic [31:0] count_q;

    prf_clock_gate u_count_gate (
      .clk         (fab_clk),
      .enable      (load_counts | fab_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_q <= fab_reset ? '0 : hold[32*c +: 32];
    end

    assign count[c] = count_q;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (phase_index_q)
      ID_INDEX: read_data = ID_VALUE;
      CONTROL_INDEX: read_data[0] = gate_force;
      STATUS_INDEX: read_data[0] = status_core_reset;
      SNAPSHOT_INDEX: read_data = count[0];
      default: begin
        for (int c = 0; c < 13; c++) begin
          if (phase_index_q == COUNT_INDEX + 10'(c)) begin
            read_data = count[c];
          end
        end
      end
    endcase
  end

  // RESPONSE
  // A reset cycle answers OKAY with no wait, whatever transfer was in flight.
  assign ahb_hreadyout = fab_reset | ~((snap_state_q == SNAP_WAIT) | (snap_state_q == SNAP_ERROR_FIRST));
  assign ahb_hresp = ~fab_reset & ((snap_state_q == SNAP_ERROR_FIRST) | (snap_state_q == SNAP_ERROR_SECOND));
  assign ahb_hrdata = (~fab_reset & phase_valid_q & ~phase_write_q) ? read_data : '0;

endmodule
