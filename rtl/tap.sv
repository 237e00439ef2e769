// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and status registers.
module tap (
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  // MBIST, core_clk domain
  output logic         mbist_start_req,
  input  logic         mbist_start_ack,
  input  logic         mbist_running,     // status word, one field changing at a time
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [10:0]  mbist_fail,

  // STATUS SNAPSHOT, core_clk domain
  output logic         snap_req_tgl,
  input  logic [127:0] status_snap
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A1F_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_STATUS       = 4'b1010;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  // STATE MACHINE
  tap_state_e state_q;
  tap_state_e state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= 4'b0001;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0001;
        SHIFT_IR:         ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q       <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // MBIST SYNCHRONIZERS
  // The core changes one field of the status word at a time, so done and running
  // are never sampled mid-change with another field, while fail bits that change
  // on one edge can be sampled apart. pass is shown only with done, because the
  // core settles it before done rises.
  logic        start_ack_sync;
  logic [13:0] status_sync;
  logic [13:0] status_word;

  sync_2ff #(.WIDTH(15)) u_mbist_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({mbist_start_ack, mbist_running, mbist_done, mbist_pass, mbist_fail}),
    .q     ({start_ack_sync, status_sync})
  );

  assign status_word = {status_sync[13:12], status_sync[11] & status_sync[12], status_sync[10:0]};

  // DATA REGISTERS
  // status_snap is held stable by its owner after each request toggle and is
  // captured directly, because Capture-DR comes at least two clocks after it.
  logic [127:0] dr_q;
  logic [127:0] dr_shifted;

  always_comb begin
    dr_shifted = {jtag_tdi, dr_q[127:1]};
    case (ir_q)
      IR_STATUS:       ;
      IR_IDCODE:       dr_shifted[31] = jtag_tdi;
      IR_MBIST_STATUS: dr_shifted[15] = jtag_tdi;
      default:         dr_shifted[0]  = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_q[31:0] <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_q[15:0] <= {status_word[13:11], 2'b00, status_word[10:0]};
        IR_STATUS:       dr_q       <= status_snap;
        default:         dr_q[0]    <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // UPDATE ACTIONS
  // Requests are raised on the falling edge in Update-DR or Update-IR, where IEEE
  // 1149.1 updates, so that one made while the core is in reset reaches the core
  // before its first clock edge out of reset and is taken there as the starting
  // level. The MBIST start is a four-phase request, so that a reset of either
  // side cannot look like a new start. A start while the previous request is
  // still acknowledged is dropped.
  logic start_req_q;
  logic snap_tgl_q;

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_req_q <= 1'b0;
      snap_tgl_q  <= 1'b0;
    end else begin
      if (start_req_q && start_ack_sync) begin
        start_req_q <= 1'b0;
      end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL && dr_q[0] && !start_ack_sync) begin
        start_req_q <= 1'b1;
      end
      if (state_q == UPDATE_DR || (state_q == UPDATE_IR && ir_shift_q == IR_STATUS)) begin
        snap_tgl_q <= ~snap_tgl_q;
      end
    end
  end

  assign mbist_start_req = start_req_q;
  assign snap_req_tgl    = snap_tgl_q;

  // TDO
  // Launched on the falling edge and driven low outside the shift states,
  // because the pad has no output enable.
  logic tdo_q;

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      case (state_q)
        SHIFT_IR: tdo_q <= ir_shift_q[0];
        SHIFT_DR: tdo_q <= dr_q[0];
        default:  tdo_q <= 1'b0;
      endcase
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
