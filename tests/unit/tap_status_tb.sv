`timescale 1ns/1ps

module tap_status_tb;

  localparam real TCK_HALF = 50.0;
  localparam real TCK_PERIOD = 2.0 * TCK_HALF;
  localparam real CORE_PERIOD = 11.764;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int IDLE_CYCLES = 10;   // Run-Test/Idle cycles before the first poll of a trial
  localparam int POLLS = 3;

  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         core_clk = 1'b0;
  int           errors = 0;

  // CORE SIDE
  // The MBIST controller's status registers, which all change on one core_clk edge
  logic         core_rst_n = 1'b1;
  logic         running_q;
  logic         done_q;
  logic         pass_q;
  logic [10:0]  fail_q;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Commands to the registers are given between core_clk edges.
  logic         start_command = 1'b0;
  logic         end_command = 1'b0;
  logic [10:0]  fail_command = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
    end else if (start_command) begin
      running_q <= 1'b1;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
    end else if (end_command) begin
      running_q <= 1'b0;
      done_q <= 1'b1;
      pass_q <= (fail_q == '0);
    end else begin
      fail_q <= fail_q | fail_command;
    end
  end

  task automatic command(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  task automatic fail_during_run(input logic [10:0] fail_bits);
    @(negedge core_clk);
    fail_command = fail_bits;
    @(negedge core_clk);
    fail_command = '0;
  endtask

  // STATUS WORD AND WIRES TO THE TAP
  // The core publishes its status registers as one word with a toggle once the TAP has
  // echoed the previous toggle. pass and running reach the TAP up to 10 ns after the rest
  // of the word, the skew that the constraints allow.
  real          running_delay = 0.0;
  real          pass_delay = 0.0;
  logic         status_tgl;
  logic         status_ack;
  logic         ack_meta;
  logic         ack_sync;
  logic [13:0]  word_q;
  logic         running;
  logic         done;
  logic         pass;
  logic [10:0]  fail;
  logic         start_req;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         snap_tgl;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
      status_tgl <= 1'b0;
      word_q <= '0;
    end else begin
      ack_meta <= status_ack;
      ack_sync <= ack_meta;
      if (ack_sync == status_tgl) begin
        status_tgl <= ~status_tgl;
        word_q <= {running_q, done_q, pass_q, fail_q};
      end
    end
  end

  always @(word_q[13]) running <= #(running_delay) word_q[13];
  assign done = word_q[12];
  always @(word_q[11]) pass <= #(pass_delay) word_q[11];
  assign fail = word_q[10:0];

  tap dut (
    .jtag_tck         (tck),
    .jtag_trst_n      (trst_n),
    .jtag_tms         (tms),
    .jtag_tdi         (tdi),
    .jtag_tdo         (tdo),
    .mbist_start_req  (start_req),
    .mbist_start_ack  (1'b0),
    .mbist_running    (running),
    .mbist_done       (done),
    .mbist_pass       (pass),
    .mbist_fail       (fail),
    .mbist_status_tgl (status_tgl),
    .mbist_status_ack (status_ack),
    .snap_req_tgl     (snap_tgl),
    .status_snap      (128'd0)
  );

  // The run's final word, which every read with done set must show
  logic         final_pass;
  logic [10:0]  final_fail;

  // JTAG HOST
  // TMS and TDI change while jtag_tck is low, and TDO is taken before the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic unused;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) clock(i == 3, code[i], unused);
    step(1'b1);
    step(1'b0);
  endtask

  // Polls MBIST_STATUS back to back from Run-Test/Idle, through Update-DR straight into
  // Select-DR, and checks every value read.
  int done_reads = 0;

  task automatic poll(input int count, input string trial);
    logic [15:0] status;
    step(1'b1);
    for (int n = 0; n < count; n++) begin
      step(1'b0);
      step(1'b0);
      for (int i = 0; i < 16; i++) clock(i == 15, 1'b0, status[i]);
      step(1'b1);
      step(n != count - 1);
      check(status, trial);
    end
    step(1'b0);
  endtask

  task automatic check(input logic [15:0] status, input string trial);
    if (start_req !== 1'b0) begin
      errors++;
      $display("ERROR %s: MBIST start request raised by a status read", trial);
    end
    if (status[14]) begin
      done_reads++;
      if (status !== {1'b0, 1'b1, final_pass, 2'b00, final_fail}) begin
        errors++;
        if (errors <= 20)
          $display("ERROR %s: MBIST_STATUS %h with done set, expected %h", trial, status,
                   {1'b0, 1'b1, final_pass, 2'b00, final_fail});
      end
    end
  endtask

  // TRIALS
  // The rising jtag_tck edge that comes edges_before_capture edges before a poll's
  // Capture-DR edge falls gap_before ns after done arrives and gap_after ns before
  // pass arrives. jtag_tck stands still in Run-Test/Idle between trials, which lets
  // the host choose its phase against core_clk.
  realtime     run_end_at;
  realtime     rising_edges [$];

  initial begin
    forever begin
      @(posedge done_q);
      run_end_at = $realtime;
    end
  end

  always @(posedge tck) rising_edges.push_back($realtime);

  task automatic trial(input int edges_before_capture, input real gap_before, input real gap_after,
                       input bit running_late, input logic [10:0] fail_bits);
    string name;
    realtime run_end;
    realtime first_edge;

    name = $sformatf("edge %0d before capture, done %0.1f ns before it, pass %0.1f ns after it, fail %h",
                     edges_before_capture, gap_before, gap_after, fail_bits);
    if (running_late) name = {name, ", running late"};
    final_pass = (fail_bits == '0);
    final_fail = fail_bits;
    pass_delay = gap_before + gap_after;
    running_delay = running_late ? pass_delay : 0.0;

    command(start_command);
    if (fail_bits != '0) begin
      repeat (40) @(posedge core_clk);
      fail_during_run(fail_bits);
    end

    // The run ends on the 120th core_clk edge from here. The first poll's Capture-DR
    // edge is the host's rising edge number IDLE_CYCLES + 2, counted from 0.
    @(posedge core_clk);
    run_end = $realtime + 120 * CORE_PERIOD;
    first_edge = run_end + gap_before - TCK_PERIOD * (IDLE_CYCLES + 2 - edges_before_capture);
    fork
      begin
        repeat (119) @(posedge core_clk);
        command(end_command);
      end
      begin
        #(first_edge - TCK_HALF - $realtime);
        rising_edges.delete();
        repeat (IDLE_CYCLES) step(1'b0);
        poll(POLLS, name);
      end
    join

    // The bench's own timing
    if (rising_edges[IDLE_CYCLES + 2 - edges_before_capture] - run_end_at - gap_before > 0.01 ||
        rising_edges[IDLE_CYCLES + 2 - edges_before_capture] - run_end_at - gap_before < -0.01) begin
      errors++;
      $display("ERROR %s: the run ended at %0t and the marked edge came at %0t", name, run_end_at,
               rising_edges[IDLE_CYCLES + 2 - edges_before_capture]);
    end
  endtask

  initial begin
    #(TCK_HALF);
    trst_n = 1'b0;
    core_rst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    step(1'b0);
    load_instruction(IR_MBIST_STATUS);

    for (int edges = 1; edges <= 8; edges++) begin
      trial(edges, 0.5, 0.5, 1'b0, '0);
      trial(edges, 0.5, 0.5, 1'b1, '0);
      trial(edges, 5.0, 5.0, 1'b0, '0);
      trial(edges, 0.5, 9.5, 1'b1, '0);
      trial(edges, 0.5, 0.5, 1'b0, 11'h421);
    end

    $display("tap_status_tb: %0d reads with done set", done_reads);
    if (done_reads < 40 * POLLS / 2) begin
      errors++;
      $display("ERROR only %0d reads with done set", done_reads);
    end
    if (errors != 0) $fatal(1, "tap_status_tb: %0d errors", errors);
    $display("tap_status_tb: PASS");
    $finish;
  end

endmodule
