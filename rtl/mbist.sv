// Memory BIST controller: March C- over every SRAM, one group at a time.
module mbist #(
  parameter int QUIET_CYCLES = 255,  // wait after hold before the first BIST_EN edge
  parameter int GUARD_CYCLES = 4     // enables low on each side of a BIST_EN edge
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // CONTROL
  input  logic        start_req,     // from the TAP, jtag_tck domain
  output logic        start_ack,
  input  logic        idle,          // every unit has stopped its memory traffic
  output logic        hold,
  output logic        clear_req,     // one-cycle request for the datapath clear

  // COLLARS
  output logic        collar_clk,
  output logic [10:0] collar_select,
  output logic        collar_clear,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [10:0] cmd_addr,
  output logic        cmd_invert,
  output logic        cmd_checker,
  input  logic [10:0] collar_fail,

  // STATUS
  output logic        running,       // status word, one field changing at a time
  output logic        done,
  output logic        pass,
  output logic [10:0] fail
);

  // START HANDSHAKE
  // Four-phase request from the TAP, acknowledged by echoing it back. A run
  // starts on a rising request only. The first cycles after reset load the
  // echo without a start, so a reset on either side never starts a run.
  logic       start_sync;
  logic       start_ack_q;
  logic [1:0] settle_q;
  logic       start_pulse;

  sync_2ff #(.WIDTH(1)) u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (start_req),
    .q     (start_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_ack_q <= 1'b0;
      settle_q    <= 2'd0;
    end else begin
      start_ack_q <= start_sync;
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  assign start_pulse = start_sync & ~start_ack_q & (settle_q == 2'd3);
  assign start_ack   = start_ack_q;

  // CLOCK GATE
  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    CLEAR
  } state_e;

  state_e state_q;
  logic   bist_clk;

  clock_gate u_clock_gate (
    .clk     (core_clk),
    .enable  ((state_q != IDLE) | start_pulse),
    .test_en (test_mode),
    .gclk    (bist_clk)
  );

  assign collar_clk = bist_clk;

  // SEQUENCE
  // Pass 0 to 2 test GRAM groups 0 to 2, pass 3 the two rate buffers.
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  logic [1:0]  pass_index_q;
  logic [2:0]  element_q;
  logic        second_q;        // write half of a read-write element
  logic        checker_q;       // second background
  logic [10:0] addr_q;
  logic [7:0]  wait_q;
  logic        running_q;
  logic        done_q;
  logic        pass_q;
  logic        clear_req_q;

  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        last_addr;
  logic        step_write;
  logic        step_last;
  logic [10:0] top_addr;
  logic        wait_over;

  assign element_reads  = (element_q != 3'd0);
  assign element_writes = (element_q != 3'd5);
  assign element_down   = (element_q == 3'd3) || (element_q == 3'd4);
  assign top_addr       = (pass_index_q == 2'd3) ? 11'd255 : 11'd2047;
  assign last_addr      = element_down ? (addr_q == 11'd0) : (addr_q == top_addr);
  assign step_write     = second_q || !element_reads;
  assign step_last      = step_write || !element_writes;
  assign wait_over      = (wait_q == 8'd0);

  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q      <= IDLE;
      pass_index_q <= 2'd0;
      element_q    <= 3'd0;
      second_q     <= 1'b0;
      checker_q    <= 1'b0;
      addr_q       <= 11'd0;
      wait_q       <= 8'd0;
      running_q    <= 1'b0;
      done_q       <= 1'b0;
      pass_q       <= 1'b0;
      clear_req_q  <= 1'b0;
    end else begin
      clear_req_q <= 1'b0;
      if (!wait_over) begin
        wait_q <= wait_q - 8'd1;
      end

      case (state_q)
        IDLE: begin
          if (start_pulse) begin
            state_q      <= QUIESCE;
            wait_q       <= 8'(QUIET_CYCLES);
            pass_index_q <= 2'd0;
            running_q    <= 1'b1;
            done_q       <= 1'b0;
            pass_q       <= 1'b0;
          end
        end

        QUIESCE: begin
          if (wait_over && idle) begin
            state_q <= ENTER;
            wait_q  <= 8'(GUARD_CYCLES);
          end
        end

        ENTER: begin
          if (wait_over) begin
            state_q   <= MARCH;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            checker_q <= 1'b0;
            addr_q    <= 11'd0;
          end
        end

        MARCH: begin
          if (!step_last) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= element_down ? addr_q - 11'd1 : addr_q + 11'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? top_addr : 11'd0;
            end else if (!checker_q) begin
              element_q <= 3'd0;
              checker_q <= 1'b1;
              addr_q    <= 11'd0;
            end else begin
              state_q <= LEAVE;
              wait_q  <= 8'(GUARD_CYCLES);
            end
          end
        end

        LEAVE: begin
          if (wait_over) begin
            state_q <= RELEASE;
            wait_q  <= 8'(GUARD_CYCLES);
          end
        end

        RELEASE: begin
          if (wait_over) begin
            if (pass_index_q != 2'd3) begin
              pass_index_q <= pass_index_q + 2'd1;
              state_q      <= ENTER;
              wait_q       <= 8'(GUARD_CYCLES);
            end else begin
              state_q     <= CLEAR;
              clear_req_q <= 1'b1;
              wait_q      <= 8'd16;
            end
          end
        end

        CLEAR: begin
          if (wait_over) begin
            state_q   <= IDLE;
            running_q <= 1'b0;
            done_q    <= 1'b1;
            pass_q    <= ~|collar_fail;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // COLLAR COMMANDS
  // Registered here and again in each collar, because the collars sit in the
  // bank strips far from the controller.
  logic [10:0] select_q;
  logic        collar_clear_q;
  logic        cmd_valid_q;
  logic        cmd_write_q;
  logic [10:0] cmd_addr_q;
  logic        cmd_invert_q;
  logic        cmd_checker_q;
  logic [10:0] pass_select;
  logic        read_invert;
  logic        write_invert;

  always_comb begin
    case (pass_index_q)
      2'd0:    pass_select = 11'b000_0000_0111;
      2'd1:    pass_select = 11'b000_0011_1000;
      2'd2:    pass_select = 11'b001_1100_0000;
      default: pass_select = 11'b110_0000_0000;
    endcase
  end

  assign read_invert  = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_invert = (element_q == 3'd1) || (element_q == 3'd3);

  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_q       <= '0;
      collar_clear_q <= 1'b0;
      cmd_valid_q    <= 1'b0;
      cmd_write_q    <= 1'b0;
      cmd_addr_q     <= '0;
      cmd_invert_q   <= 1'b0;
      cmd_checker_q  <= 1'b0;
    end else begin
      select_q       <= (state_q == ENTER || state_q == MARCH || state_q == LEAVE) ? pass_select : '0;
      collar_clear_q <= (state_q == IDLE) && start_pulse;
      cmd_valid_q    <= (state_q == MARCH);
      cmd_write_q    <= step_write;
      cmd_addr_q     <= addr_q;
      cmd_invert_q   <= step_write ? write_invert : read_invert;
      cmd_checker_q  <= checker_q;
    end
  end

  assign collar_select = select_q;
  assign collar_clear  = collar_clear_q;
  assign cmd_valid     = cmd_valid_q;
  assign cmd_write     = cmd_write_q;
  assign cmd_addr      = cmd_addr_q;
  assign cmd_invert    = cmd_invert_q;
  assign cmd_checker   = cmd_checker_q;

  // STATUS WORD
  // On core_clk, because the engine's gated clock stops on the edge that sets done
  logic [13:0] status_word;

  mbist_status u_status (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .running    (running_q),
    .done       (done_q),
    .pass       (pass_q),
    .fail       (collar_fail),
    .word       (status_word)
  );

  // STATUS
  assign hold      = running_q;
  assign clear_req = clear_req_q;
  assign running   = status_word[13];
  assign done      = status_word[12];
  assign pass      = status_word[11];
  assign fail      = status_word[10:0];

endmodule
