`timescale 1ns/1ps

module tap_tb;

  localparam real HALF = 50.0;

  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         start_req;
  logic         start_ack;
  int           start_count;
  logic         snap_tgl;
  logic         running = 1'b0;
  logic         done = 1'b0;
  logic         pass = 1'b0;
  logic [10:0]  fail = '0;
  logic [127:0] snap;
  int           errors;

  tap dut (
    .jtag_tck        (tck),
    .jtag_trst_n     (trst_n),
    .jtag_tms        (tms),
    .jtag_tdi        (tdi),
    .jtag_tdo        (tdo),
    .mbist_start_req (start_req),
    .mbist_start_ack (start_ack),
    .mbist_running   (running),
    .mbist_done      (done),
    .mbist_pass      (pass),
    .mbist_fail      (fail),
    .snap_req_tgl    (snap_tgl),
    .status_snap     (snap)
  );

  // CORE SIDE OF THE MBIST START
  // Echoes the request after a delay and counts rising requests as starts.
  logic ack_enabled;

  initial begin
    logic request_before;
    request_before = 1'b0;
    start_ack = 1'b0;
    start_count = 0;
    ack_enabled = 1'b1;
    forever begin
      #37;
      if (start_req === 1'b1 && !request_before) begin
        start_count++;
      end
      request_before = (start_req === 1'b1);
      if (ack_enabled) begin
        start_ack = start_req;
      end
    end
  end

  // ONE TCK PERIOD
  // TMS and TDI change while TCK is low, and TDO is sampled just before the
  // rising edge, where it must be low outside the shift states.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF);
    tdo_value = tdo;
    if (dut.state_q != dut.SHIFT_DR && dut.state_q != dut.SHIFT_IR && tdo !== 1'b0) begin
      $error("tdo is %b outside a shift state", tdo);
      errors++;
    end
    tck = 1'b1;
    #(HALF);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle through Shift-IR
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle through Shift-DR
  task automatic shift_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    if (got !== expected) begin
      $error("%s: got %h, expected %h", name, got, expected);
      errors++;
    end else begin
      $display("%s: %h", name, got);
    end
  endtask

  logic [3:0]   ir_out;
  logic [127:0] dr_out;
  logic         snap_before;

  initial begin
    errors = 0;
    snap = {32'h0123_4567, 32'h89AB_CDEF, 32'hFEDC_BA98, 32'h7654_3210};

    // RESET BY TRST
    #(HALF);
    trst_n = 1'b0;
    #(2 * HALF);
    trst_n = 1'b1;
    step(1'b0);
    check("tdo after reset", 128'(tdo), 128'd0);

    // IDCODE IS THE RESET INSTRUCTION
    shift_dr(32, '0, dr_out);
    check("idcode after trst", dr_out, 128'h1A1F_0001);

    // IR CAPTURE
    shift_ir(4'b1111, ir_out);
    check("ir capture", 128'(ir_out), 128'b0001);

    // BYPASS
    shift_dr(9, 128'b1_0110_1101, dr_out);
    check("bypass", dr_out, 128'b0_1101_1010);

    // TMS RESET
    for (int i = 0; i < 5; i++) begin
      step(1'b1);
    end
    step(1'b0);
    shift_dr(32, '0, dr_out);
    check("idcode after tms reset", dr_out, 128'h1A1F_0001);

    // TRST RESET FROM BYPASS
    shift_ir(4'b1111, ir_out);
    #(HALF / 2);
    trst_n = 1'b0;
    #(HALF);
    trst_n = 1'b1;
    step(1'b0);
    shift_dr(32, '0, dr_out);
    check("idcode after trst in bypass", dr_out, 128'h1A1F_0001);

    // MBIST START
    shift_ir(4'b1000, ir_out);
    shift_dr(1, 128'd0, dr_out);
    repeat (4) step(1'b0);
    check("mbist starts after 0", 128'(start_count), 128'd0);
    shift_dr(1, 128'd1, dr_out);
    repeat (4) step(1'b0);
    check("mbist starts after 1", 128'(start_count), 128'd1);
    check("mbist request after its acknowledge", 128'(start_req), 128'd0);

    // A request that trst removes before the core answers
    ack_enabled = 1'b0;
    shift_dr(1, 128'd1, dr_out);
    check("mbist request pending", 128'(start_req), 128'd1);
    trst_n = 1'b0;
    #(HALF);
    check("mbist request after trst", 128'(start_req), 128'd0);
    trst_n = 1'b1;
    ack_enabled = 1'b1;
    step(1'b0);
    shift_ir(4'b1000, ir_out);

    // MBIST STATUS
    running = 1'b0;
    done = 1'b1;
    pass = 1'b0;
    fail = 11'b100_0010_0000;
    repeat (3) step(1'b0);
    shift_ir(4'b1001, ir_out);
    shift_dr(16, '0, dr_out);
    check("mbist status", dr_out, 128'h4420);

    // STATUS SNAPSHOT
    snap_before = snap_tgl;
    shift_ir(4'b1010, ir_out);
    check("snapshot request at update-ir", 128'(snap_tgl), 128'(!snap_before));
    shift_dr(128, '0, dr_out);
    check("status", dr_out, snap);
    check("snapshot request at update-dr", 128'(snap_tgl), 128'(snap_before));

    // IR OF ALL ONES AND AN UNUSED CODE ARE BYPASS
    shift_ir(4'b0110, ir_out);
    shift_dr(4, 128'b1011, dr_out);
    check("unused code is bypass", dr_out, 128'b0110);

    if (errors != 0) begin
      $fatal(1, "tap_tb: %0d errors", errors);
    end
    $display("tap_tb: PASS");
    $finish;
  end

endmodule
