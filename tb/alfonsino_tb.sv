`timescale 1ns/1ps

module alfonsino_tb;

  // PANEL, BUS AND TAP CONSTANTS
  localparam int WIDTH = 240;
  localparam int HEIGHT = 192;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int SLICE_WIDTH = 120;
  localparam int SLICE_HEIGHT = 16;
  localparam int SLICE_GROUPS = SLICE_WIDTH * SLICE_HEIGHT / 3;
  localparam int SLICE_CYCLES_LIMIT = 760;
  localparam real MBIST_CYCLES = 128000.0;
  localparam real BYTE_HALF = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam logic [31:0] IDCODE = 32'h1A1F_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CASE FILES
  localparam int BUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 131072;
  localparam logic [7:0] BUS_WORD = 8'h01;   // valid at both edges
  localparam logic [7:0] BUS_SPLIT = 8'h02;  // valid at the rising edge only
  localparam logic [7:0] BUS_START = 8'hB0;
  localparam logic [7:0] BUS_END = 8'hE0;
  localparam logic [7:0] BUS_DONE = 8'hFF;
  localparam logic [3:0] EXPECT_SLICE = 4'h1;    // 1920 pixels follow, bit 24 set where known
  localparam logic [3:0] EXPECT_CHECK = 4'h4;    // [27:20] last line + 1 or 0, [16] whole frame
  localparam logic [3:0] EXPECT_H_TIMING = 4'h5;
  localparam logic [3:0] EXPECT_V_TIMING = 4'h6;
  localparam logic [3:0] EXPECT_TEAR = 4'h7;
  localparam logic [3:0] EXPECT_DISPLAY = 4'h8;
  localparam logic [3:0] EXPECT_STATUS = 4'hA;
  localparam logic [3:0] EXPECT_DONE = 4'hF;
  localparam int SATURATION_BURSTS = 780;       // as in the case generator
  localparam logic [31:0] TAIL_WORD = 32'hFFFF_FFFF;   // a header with a bad ECC, if parsed
  localparam int SOFT_TAIL = 32;                // words sent on after the soft reset

  // PORTS
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic byte_clk = 1'b0;
  logic byte_valid = 1'b0;
  logic [15:0] byte_data = '0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic jtag_tdo;
  logic [7:0] scan_out;
  logic pix_clk;
  logic pix_hsync;
  logic pix_vsync;
  logic pix_de;
  logic [11:0] pix_data;
  logic te;

  alfonsino dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .byte_clk    (byte_clk),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .jtag_tdo    (jtag_tdo),
    .scan_out    (scan_out),
    .pix_clk     (pix_clk),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pix_de      (pix_de),
    .pix_data    (pix_data),
    .te          (te)
  );

  // RUN STATE
  string test_name = "";
  real core_period = 11.764;
  int errors = 0;
  bit pixel_check_on = 1'b0;
  bit control_check_on = 1'b0;
  bit tap_check_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // PORT CHECKS
  pixel_timing_check u_pixel_timing (
    .enable      (pixel_check_on),
    .core_period (core_period),
    .pix_clk     (pix_clk),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pix_de      (pix_de),
    .pix_data    (pix_data)
  );

  control_known_check u_control_known (
    .core_clk   (core_clk),
    .enable     (control_check_on),
    .tap_enable (tap_check_on),
    .te         (te),
    .pix_clk    (pix_clk),
    .pix_hsync  (pix_hsync),
    .pix_vsync  (pix_vsync),
    .pix_de     (pix_de),
    .scan_out   (scan_out),
    .jtag_tdo   (jtag_tdo)
  );

  // CORE CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 11.764;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CASE DATA
  logic [39:0] bus_mem [0:BUS_DEPTH-1];
  logic [31:0] expect_mem [0:EXPECT_DEPTH-1];
  int bus_cursor = 0;
  int expect_cursor = 0;

  task automatic load_cases();
    for (int i = 0; i < BUS_DEPTH; i++) bus_mem[i] = {BUS_DONE, 32'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = {EXPECT_DONE, 28'd0};
    $readmemh({"tests/cases/", test_name, "_bus.hex"}, bus_mem);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_mem);
    if (bus_mem[0][39:32] != BUS_START) fail({"no bursts in tests/cases/", test_name, "_bus.hex"});
  endtask

  // BYTE BUS
  // Each queue entry is one byte_clk cycle: {valid at rise, valid at fall, word}.
  // Data changes 3 ns after each byte_clk edge, inside the 1.0 to 4.5 ns window.
  logic [33:0] bus_queue [$];
  int bus_level = 0;
  // byte_clk runs only for bursts and their 8 idle cycles on either side, as the
  // interface allows, which also keeps the simulation short.
  bit clock_stops = 1'b1;
  bit byte_clk_stopped = 1'b0;
  bit after_reset = 1'b0;        // the next burst needs its full lead-in
  int idle_run = 1000;           // cycles with byte_valid low since the last valid word
  longint bus_words = 0;         // valid words driven since the start
  realtime last_word_time = 0.0;

  initial begin : byte_bus
    logic [33:0] entry;
    forever begin
      if (bus_level == 0 && clock_stops) begin
        byte_clk_stopped = 1'b1;
        wait (bus_level != 0 || !clock_stops);
        byte_clk_stopped = 1'b0;
      end
      if (bus_level != 0) begin
        entry = bus_queue.pop_front();
        bus_level--;
      end else begin
        entry = '0;
      end
      byte_valid = entry[33];
      byte_data = entry[15:0];
      #(BYTE_HALF - 3.0) byte_clk = 1'b1;
      #3.0 byte_valid = entry[32];
      byte_data = entry[31:16];
      #(BYTE_HALF - 3.0) byte_clk = 1'b0;
      if (entry[33]) begin
        bus_words++;
        idle_run = 0;
        last_word_time = $realtime;
      end else if (idle_run < 1000) begin
        idle_run++;
      end
      #3.0;
    end
  end

  task automatic push_cycle(input logic valid_rise, input logic valid_fall, input logic [31:0] word);
    bus_queue.push_back({valid_rise, valid_fall, word});
    bus_level++;
  endtask

  task automatic wait_bus_empty();
    wait (bus_level == 0);
    if (!clock_stops) @(negedge byte_clk);
  endtask

  // Sends the next burst of the case file, which must carry the given number.
  // The lead-in makes up the 8 idle cycles that the link needs before a burst.
  // A tail keeps byte_valid high for that many filler words after the last packet.
  task automatic send_burst(input int id, input int tail = 0);
    int lead;
    wait_bus_empty();
    if (bus_mem[bus_cursor][39:32] != BUS_START || bus_mem[bus_cursor][31:0] != id) begin
      fail($sformatf("case file out of step: burst %0d expected at entry %0d", id, bus_cursor));
      return;
    end
    bus_cursor++;
    lead = (byte_clk_stopped || after_reset) ? 8 : 8 - ((idle_run > 8) ? 8 : idle_run);
    after_reset = 1'b0;
    repeat (lead) push_cycle(1'b0, 1'b0, 32'd0);
    while (bus_mem[bus_cursor][39:32] == BUS_WORD || bus_mem[bus_cursor][39:32] == BUS_SPLIT) begin
      push_cycle(1'b1, bus_mem[bus_cursor][39:32] == BUS_WORD, bus_mem[bus_cursor][31:0]);
      bus_cursor++;
    end
    if (bus_mem[bus_cursor][39:32] != BUS_END) fail($sformatf("burst %0d has no end mark", id));
    bus_cursor++;
    repeat (tail) push_cycle(1'b1, 1'b1, TAIL_WORD);
    repeat (8) push_cycle(1'b0, 1'b0, 32'd0);
    wait_bus_empty();
  endtask

  // Drops what is left of the burst in flight, as a host does when it stops sending.
  task automatic cut_burst();
    bus_queue.delete();
    bus_level = 0;
    repeat (8) push_cycle(1'b0, 1'b0, 32'd0);
  endtask

  task automatic idle_bus(input int cycles);
    wait_bus_empty();
    repeat (cycles) push_cycle(1'b0, 1'b0, 32'd0);
    wait_bus_empty();
  endtask

  // JTAG
  // TMS and TDI change 30 ns after the rising edge; TDO is taken just before the
  // next rising edge, a full half period after the falling edge that launches it.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD * 0.2) jtag_tck = 1'b0;
    #(TCK_PERIOD * 0.5 - 0.01) tdo = jtag_tdo;
    #0.01 jtag_tck = 1'b1;
    #(TCK_PERIOD * 0.3);
  endtask

  // Outside Shift-IR and Shift-DR the TAP drives jtag_tdo low.
  task automatic tck_move(input logic tms);
    logic tdo;
    tck_cycle(tms, 1'b0, tdo);
    if (tap_check_on && tdo !== 1'b0) fail($sformatf("jtag_tdo %b outside a shift state", tdo));
  endtask

  // jtag_tck rests low between accesses.
  task automatic tck_park();
    #(TCK_PERIOD * 0.2) jtag_tck = 1'b0;
  endtask

  task automatic tap_reset();
    repeat (5) tck_move(1'b1);
    tck_move(1'b0);
    tck_park();
  endtask

  // From Run-Test/Idle back to Run-Test/Idle through the IR or DR column.
  task automatic tap_scan(input bit instruction, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    tck_move(1'b1);
    if (instruction) tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    tck_park();
  endtask

  // The same scans through the pause states: the IR scan waits in Pause-IR before
  // its first bit, the DR scan in Pause-DR after its 16th, and a DR pass with no
  // shift goes from Capture-DR to Update-DR through both exit states.
  task automatic check_idcode_paused();
    logic [127:0] data;
    logic tdo;
    logic [3:0] code;
    code = IR_IDCODE;
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i], tdo);
    tck_move(1'b1);
    tck_move(1'b0);

    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    data = '0;
    for (int i = 0; i < 16; i++) begin
      tck_cycle(i == 15, 1'b0, tdo);
      data[i] = tdo;
    end
    tck_move(1'b0);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    for (int i = 16; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, tdo);
      data[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h through Pause-DR, expected %h", data[31:0], IDCODE));

    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_park();
    check_idcode("after a DR pass with no shift");
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;
    tap_scan(1'b1, 4, {124'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic read_status(output logic [127:0] status);
    tap_instruction(IR_STATUS);
    repeat (2) tck_move(1'b0);
    tap_data(128, '0, status);
  endtask

  task automatic read_mbist(output logic [15:0] status);
    logic [127:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, '0, data);
    status = data[15:0];
  endtask

  task automatic start_mbist();
    logic [127:0] data;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 128'd1, data);
  endtask

  task automatic wait_mbist_done(output logic [15:0] status);
    realtime started;
    started = $realtime;
    do begin
      #50000.0;
      read_mbist(status);
    end while (!status[14] && $realtime - started < 3.0e6);
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] data;
    tap_data(32, '0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s, expected %h", data[31:0], when, IDCODE));
  endtask

  // BYPASS delays TDI by one cycle after capturing 0.
  task automatic check_bypass(input string when);
    logic [127:0] data;
    logic [15:0] pattern;
    pattern = 16'hB2D5;
    tap_data(17, {111'd0, 1'b0, pattern}, data);
    if (data[16:0] !== {pattern, 1'b0}) fail($sformatf("BYPASS returned %h %s", data[16:0], when));
  endtask

  // EXPECTED FRAME AND REGISTERS
  logic [23:0] screen [0:PIXELS-1];
  bit screen_known [0:PIXELS-1];
  int h_fp = 4;
  int h_sync = 4;
  int h_bp = 8;
  int v_fp = 2;
  int v_sync = 2;
  int v_bp = 4;
  bit tear_on = 1'b0;
  bit tear_mode = 1'b0;
  int tear_line = 0;
  bit display_on = 1'b0;
  bit sleep_out = 1'b0;
  // The records of a check give the registers for its frame. The monitor takes
  // them when that frame starts, so that a check can be armed during the last.
  bit next_tear_on = 1'b0;
  bit next_tear_mode = 1'b0;
  int next_tear_line = 0;
  bit next_display_on = 1'b0;
  bit next_sleep_out = 1'b0;
  bit locked = 1'b0;             // the pixel monitor's line count follows the pins

  task automatic forget_all();
    for (int i = 0; i < PIXELS; i++) screen_known[i] = 1'b0;
  endtask

  task automatic registers_to_reset();
    h_fp = 4;
    h_sync = 4;
    h_bp = 8;
    v_fp = 2;
    v_sync = 2;
    v_bp = 4;
    tear_on = 1'b0;
    tear_mode = 1'b0;
    tear_line = 0;
    display_on = 1'b0;
    sleep_out = 1'b0;
    next_tear_on = 1'b0;
    next_tear_mode = 1'b0;
    next_tear_line = 0;
    next_display_on = 1'b0;
    next_sleep_out = 1'b0;
  endtask

  // Applies expectation records up to the next record of the given kind.
  task automatic expect_until(input logic [3:0] kind, output logic [31:0] record);
    logic [31:0] word;
    int index;
    forever begin
      word = expect_mem[expect_cursor];
      expect_cursor++;
      case (word[31:28])
        EXPECT_SLICE: begin
          for (int y = 0; y < SLICE_HEIGHT; y++) begin
            for (int x = 0; x < SLICE_WIDTH; x++) begin
              index = (word[7:0] * SLICE_HEIGHT + y) * WIDTH + word[8] * SLICE_WIDTH + x;
              screen[index] = expect_mem[expect_cursor][23:0];
              screen_known[index] = expect_mem[expect_cursor][24];
              expect_cursor++;
            end
          end
        end
        // The monitor's count was made with the old timing, so it waits for a new lock.
        EXPECT_H_TIMING: begin
          if (word[23:0] != {h_fp[7:0], h_sync[7:0], h_bp[7:0]}) locked = 1'b0;
          h_fp = word[23:16];
          h_sync = word[15:8];
          h_bp = word[7:0];
        end
        EXPECT_V_TIMING: begin
          if (word[23:0] != {v_fp[7:0], v_sync[7:0], v_bp[7:0]}) locked = 1'b0;
          v_fp = word[23:16];
          v_sync = word[15:8];
          v_bp = word[7:0];
        end
        EXPECT_TEAR: begin
          next_tear_on = word[16];
          next_tear_mode = word[12];
          next_tear_line = word[8:0];
        end
        EXPECT_DISPLAY: begin
          next_display_on = word[1];
          next_sleep_out = word[0];
        end
        default: ;
      endcase
      if (word[31:28] == kind) begin
        record = word;
        return;
      end
      if (word[31:28] == EXPECT_DONE || word[31:28] == EXPECT_CHECK || word[31:28] == EXPECT_STATUS) begin
        fail($sformatf("case file out of step: record %h where kind %h was expected", word, kind));
        record = word;
        return;
      end
    end
  endtask

  // PIXEL BUS MONITOR
  // The monitor keeps its own line and period count. Line 0 is the first active
  // line and period 0 carries its first pixel. The count locks to the rising edge
  // of pix_vsync, which comes in period 0 of line 192 + v_fp, and to a rising
  // edge of pix_de after more than a line without it, which starts line 0. With
  // every timing register at 0 neither comes again after the first frame shown,
  // and the count runs on from that lock.
  int line = 0;
  int period = 0;
  int de_gap = 0;
  bit vsync_before = 1'b0;
  bit de_before = 1'b0;
  bit check_armed = 1'b0;
  bit frame_check = 1'b0;        // this frame is compared
  bit frame_whole = 1'b0;
  int check_periods = 0;
  int frame_last_line = HEIGHT - 1;
  int next_last_line = HEIGHT - 1;
  int checks_armed = 0;
  int checks_started = 0;
  int checks_ended = 0;
  int check_number = 0;
  int next_check_number = 0;
  int check_errors_before = 0;
  bit sample_de = 1'b0;
  logic [11:0] sample_high = '0;
  int pixels_checked = 0;
  int pixel_errors = 0;
  int timing_errors = 0;
  int slice_errors [0:23];
  string slice_first_error [0:23];

  function automatic void start_check();
    frame_check = 1'b1;
    check_armed = 1'b0;
    check_periods = 0;
    frame_last_line = next_last_line;
    check_number = next_check_number;
    frame_whole = next_last_line == HEIGHT - 1;
    tear_on = next_tear_on;
    tear_mode = next_tear_mode;
    tear_line = next_tear_line;
    display_on = next_display_on;
    sleep_out = next_sleep_out;
    pixels_checked = 0;
    check_errors_before = errors;
    for (int i = 0; i < 24; i++) slice_errors[i] = 0;
    checks_started++;
  endfunction

  function automatic void end_check();
    frame_check = 1'b0;
    if (display_on && sleep_out && pixels_checked == 0) begin
      errors++;
      $display("ERROR at %0t: check %0d compared no pixel", $realtime, check_number);
    end
    $display("check %0d: lines 0 to %0d, %0d pixels compared, %0d errors, at %0t", check_number, frame_last_line,
             pixels_checked, errors - check_errors_before, $realtime);
    for (int i = 0; i < 24; i++)
      if (slice_errors[i] != 0)
        $display("  slice row %0d column %0d: %0d of its pixels wrong, %s", i / 2, i % 2, slice_errors[i],
                 slice_first_error[i]);
    checks_ended++;
  endfunction

  function automatic bit te_wanted(input int at_line, input int at_period);
    int first_line;
    if (!tear_on || !sleep_out) return 1'b0;
    first_line = (tear_line != 0) ? tear_line : HEIGHT;
    if (at_line >= first_line) return 1'b1;
    return tear_mode && at_period >= WIDTH;
  endfunction

  task automatic timing_error(input string message);
    timing_errors++;
    if (timing_errors <= 10) fail(message);
  endtask

  always @(posedge pix_clk) begin
    bit de_wanted;
    bit hsync_wanted;
    bit vsync_wanted;

    period++;
    if (period >= WIDTH + h_fp + h_sync + h_bp) begin
      period = 0;
      line++;
      if (line >= HEIGHT + v_fp + v_sync + v_bp) line = 0;
    end
    if (pix_vsync && !vsync_before) begin
      if (frame_check && (line != HEIGHT + v_fp || period != 0))
        timing_error($sformatf("pix_vsync rose at line %0d period %0d, expected line %0d period 0", line, period,
                               HEIGHT + v_fp));
      line = HEIGHT + v_fp;
      period = 0;
      locked = 1'b1;
    end
    if (pix_de && !de_before && de_gap > WIDTH + h_fp + h_sync + h_bp) begin
      if (frame_check && (line != 0 || period != 0))
        timing_error($sformatf("pix_de rose at line %0d period %0d, expected line 0 period 0", line, period));
      line = 0;
      period = 0;
      locked = 1'b1;
    end
    de_gap = pix_de ? 0 : de_gap + 1;
    vsync_before = pix_vsync;
    de_before = pix_de;

    if (frame_check) check_periods++;
    if (line == 0 && period == 0 && locked) begin
      if (frame_check && frame_whole && check_periods >= WIDTH * HEIGHT) end_check();
      if (check_armed) start_check();
    end
    if (frame_check && !frame_whole && line == frame_last_line + 1 && period == 0) end_check();

    de_wanted = display_on && sleep_out && line < HEIGHT && period < WIDTH;
    hsync_wanted = sleep_out && period >= WIDTH + h_fp && period < WIDTH + h_fp + h_sync;
    vsync_wanted = sleep_out && line >= HEIGHT + v_fp && line < HEIGHT + v_fp + v_sync;
    if (frame_check) begin
      if (pix_de !== de_wanted)
        timing_error($sformatf("pix_de %b at line %0d period %0d", pix_de, line, period));
      if (pix_hsync !== hsync_wanted)
        timing_error($sformatf("pix_hsync %b at line %0d period %0d", pix_hsync, line, period));
      if (pix_vsync !== vsync_wanted)
        timing_error($sformatf("pix_vsync %b at line %0d period %0d", pix_vsync, line, period));
      if (!de_wanted && (!display_on || !sleep_out) && pix_data !== 12'd0)
        timing_error($sformatf("pix_data %h with the display off at line %0d", pix_data, line));
    end
    sample_de = frame_check && de_wanted;
    sample_high = pix_data;
  end

  // te changes within one core cycle of the rising edge, so it is judged at the falling one.
  always @(negedge pix_clk) begin
    int index;
    logic [23:0] pixel;
    if (frame_check && te !== te_wanted(line, period))
      timing_error($sformatf("te %b at line %0d period %0d", te, line, period));
    if (frame_check && !sample_de && (!display_on || !sleep_out) && pix_data !== 12'd0)
      timing_error($sformatf("pix_data %h with the display off at line %0d", pix_data, line));
    if (sample_de) begin
      pixel = {sample_high, pix_data};
      index = line * WIDTH + period;
      if (screen_known[index]) begin
        pixels_checked++;
        if (pixel !== screen[index]) begin
          pixel_errors++;
          if (slice_errors[(line / SLICE_HEIGHT) * 2 + period / SLICE_WIDTH]++ == 0)
            slice_first_error[(line / SLICE_HEIGHT) * 2 + period / SLICE_WIDTH] =
              $sformatf("first at (%0d, %0d): %h, expected %h", period, line, pixel, screen[index]);
          if (pixel_errors <= 10)
            fail($sformatf("pixel (%0d, %0d) is %h, expected %h", period, line, pixel, screen[index]));
        end
      end
    end
  end

  // Scan-out leaves reset asleep and takes sleep_out at the first pixel of each
  // frame, so nothing shows before the first frame of the reset timing is over.
  localparam int RESET_FRAME_PERIODS = (WIDTH + 16) * (HEIGHT + 8);
  realtime released_at = 0.0;
  bit dark_check = 1'b0;

  always @(posedge pix_clk) begin
    if (dark_check && (pix_hsync || pix_vsync || pix_de || te)) begin
      if ($realtime - released_at < (RESET_FRAME_PERIODS * 8 - 16) * core_period)
        fail($sformatf("scan-out active %0.1f us after rst_n, within the first frame", ($realtime - released_at) / 1000.0));
      dark_check = 1'b0;
    end
  end

  // FRAME AND STATUS CHECKS
  int settle_cycles = 3000;      // core cycles after the last word before a frame is judged

  // Once the bus has settled, compares the next frame from line 0 to the last
  // line that holds a known pixel. A chained check is armed while the last check
  // still runs and takes the frame right after it, without a settling time.
  task automatic check_screen(input bit chained = 1'b0);
    logic [31:0] record;
    int last_line;
    int index;
    realtime deadline;
    expect_until(EXPECT_CHECK, record);
    last_line = -1;
    for (int i = 0; i < PIXELS; i++) if (screen_known[i]) last_line = i / WIDTH;
    if (record[27:20] != 0) last_line = record[27:20] - 1;
    if (record[16] || last_line < 0) last_line = HEIGHT - 1;

    if (!chained) begin
      wait_bus_empty();
      wait_core(settle_cycles);
    end
    next_last_line = last_line;
    next_check_number = record[15:0];
    checks_armed++;
    index = checks_armed;
    check_armed = 1'b1;
    deadline = $realtime + 2.5 * frame_time();
    while (checks_started < index && $realtime < deadline) #(8.0 * core_period);
    if (checks_started < index) begin
      check_armed = 1'b0;
      fail($sformatf("check %0d: no frame started within two frame times", record[15:0]));
      return;
    end
    wait (checks_ended >= index);
  endtask

  // The longest frame of the reset timing, which the first frame after rst_n keeps.
  function automatic real frame_time();
    int longest_line;
    int longest_frame;
    longest_line = (WIDTH + h_fp + h_sync + h_bp > 256) ? WIDTH + h_fp + h_sync + h_bp : 256;
    longest_frame = (HEIGHT + v_fp + v_sync + v_bp > 200) ? HEIGHT + v_fp + v_sync + v_bp : 200;
    return 8.0 * core_period * longest_line * longest_frame;
  endfunction

  // Compares the STATUS register with the next expectation, slice_cycles aside.
  task automatic check_status(output logic [127:0] status);
    logic [31:0] record;
    logic [127:0] wanted;
    expect_until(EXPECT_STATUS, record);
    for (int i = 0; i < 4; i++) begin
      wanted[32 * i +: 32] = expect_mem[expect_cursor];
      expect_cursor++;
    end
    wait_bus_empty();
    wait_core(settle_cycles);
    read_status(status);
    if (status[127:24] !== wanted[127:24])
      fail($sformatf("STATUS %h, expected %h (slice_cycles aside); ecc %0d/%0d crc %0d truncated %0d window %0d overflow %0d protocol %0d",
                     status[127:24], wanted[127:24], status[31:24], status[39:32], status[47:40], status[55:48],
                     status[63:56], status[71:64], status[79:72]));
  endtask

  // RESETS
  task automatic assert_rst();
    pixel_check_on = 1'b0;
    rst_n = 1'b0;
    locked = 1'b0;
  endtask

  // rst_n leaves GRAM undefined and every register at its reset value.
  task automatic release_rst();
    rst_n = 1'b1;
    released_at = $realtime;
    dark_check = 1'b1;
    after_reset = 1'b1;
    forget_all();
    registers_to_reset();
    fork
      begin
        wait_core(4);
        pixel_check_on = 1'b1;
        control_check_on = 1'b1;
      end
    join_none
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #200.0;
    jtag_trst_n = 1'b1;
    tap_check_on = 1'b1;
    release_rst();
    wait_core(8);
    tap_reset();
  endtask

  // SLICE CYCLES
  // From the pins the bench sees when each slice row's data was on the bus. A
  // decoder cannot take fewer cycles than its 640 groups, and a slice cannot stay
  // busy longer than its row's time on the bus plus one slice of decoding.
  realtime row_first [0:11];
  realtime row_last [0:11];

  task automatic slice_figure(input realtime span_ns);
    logic [127:0] status;
    int decoder0;
    int decoder1;
    int largest;
    int bound;
    read_status(status);
    decoder0 = status[11:0];
    decoder1 = status[23:12];
    largest = (decoder0 > decoder1) ? decoder0 : decoder1;
    bound = $rtoi(span_ns / core_period) + SLICE_CYCLES_LIMIT;
    $display("slice_cycles: decoder 0 %0d, decoder 1 %0d; bench bounds %0d to %0d core cycles", decoder0, decoder1,
             SLICE_GROUPS, bound);
    $display("FIGURE slice_cycles %0d", largest);
    if (decoder0 < SLICE_GROUPS || decoder1 < SLICE_GROUPS)
      fail($sformatf("slice_cycles below the %0d groups of a slice", SLICE_GROUPS));
    if (largest > bound) fail($sformatf("slice_cycles %0d beyond the bench's bound of %0d", largest, bound));
  endtask

  // Write of the top slice rows at the full link rate: the second burst of the
  // run, with a time stamp per slice row.
  task automatic timed_frame_write(input int id, input int rows);
    longint words_before;
    words_before = bus_words;
    fork
      send_burst(id);
      begin
        // every line packet of a full-width write is 62 words
        for (int line = 0; line < rows * SLICE_HEIGHT; line++) begin
          wait (bus_words > words_before + 62 * line);
          if (line % SLICE_HEIGHT == 0) row_first[line / SLICE_HEIGHT] = $realtime;
        end
      end
    join
    for (int row = 0; row < rows; row++) row_last[row] = (row < rows - 1) ? row_first[row + 1] : last_word_time;
    $display("FIGURE write_start_ns %0d", $rtoi(row_first[0]));
    $display("FIGURE write_end_ns %0d", $rtoi(last_word_time));
  endtask

  function automatic realtime longest_row(input int rows);
    realtime longest;
    longest = 0.0;
    for (int row = 0; row < rows; row++)
      if (row_last[row] - row_first[row] > longest) longest = row_last[row] - row_first[row];
    return longest;
  endfunction

  // Holds slice_cycles of both decoders to the specification's limit, not to the
  // bench's bound above.
  int slice_cycles_largest = 0;

  task automatic slice_limit(input logic [127:0] status, input string when);
    int decoder0;
    int decoder1;
    decoder0 = status[11:0];
    decoder1 = status[23:12];
    $display("slice_cycles %s: decoder 0 %0d, decoder 1 %0d", when, decoder0, decoder1);
    if (decoder0 > slice_cycles_largest) slice_cycles_largest = decoder0;
    if (decoder1 > slice_cycles_largest) slice_cycles_largest = decoder1;
    // With +figure_only the sign-off's throughput goal judges the figure instead.
    if ((decoder0 > SLICE_CYCLES_LIMIT || decoder1 > SLICE_CYCLES_LIMIT) && !$test$plusargs("figure_only"))
      fail($sformatf("slice_cycles %0d and %0d %s, above the limit of %0d", decoder0, decoder1, when,
                     SLICE_CYCLES_LIMIT));
    if (decoder0 < SLICE_GROUPS || decoder1 < SLICE_GROUPS)
      fail($sformatf("slice_cycles %0d and %0d %s, below the %0d groups of a slice", decoder0, decoder1, when,
                     SLICE_GROUPS));
  endtask

  // RUNS
  // The ich and scale cases are written as the workload is, and their encoder
  // choices and PPS come from their case files.
  task automatic run_frame_write(input int rows);
    logic [127:0] status;
    send_burst(0);
    timed_frame_write(1, rows);
    check_screen();
    check_status(status);
    slice_figure(longest_row(rows));
  endtask

  // The burst's noise pictures fill every chunk and keep the decoders' datapaths
  // toggling most. The measured write starts when te rises in the first frame that
  // scan-out shows at the fastest timing, so scan-out runs throughout the write. That
  // frame is compared up to te, and the next one must show the new picture.
  task automatic run_burst();
    logic [127:0] status;
    send_burst(0);
    send_burst(1);
    fork
      check_screen();
      begin
        @(posedge te);
        timed_frame_write(2, HEIGHT / SLICE_HEIGHT);
      end
    join
    check_screen();
    check_status(status);
    slice_figure(longest_row(HEIGHT / SLICE_HEIGHT));
  endtask

  task automatic run_partial();
    logic [127:0] status;
    for (int id = 0; id < 7; id++) send_burst(id);
    for (int id = 7; id < 22; id++) begin
      send_burst(id);
      #2000.0;
    end
    for (int id = 22; id < 32; id++) send_burst(id);

    // display off is sent during a whole-frame check and checked in the frame after it
    fork
      check_screen();
      begin
        wait (frame_check);
        send_burst(32);
        check_screen(1'b1);
      end
    join
    check_status(status);
  endtask

  // Three frames of the standard's setup, then a soft reset, the late-transmission
  // PPS, a frame of that setup and two one-column windows. In each frame every line
  // packet has a burst of its own, the first one with the window. slice_cycles is
  // judged after each step. No frame is compared, because the first check could
  // start only after the frame of reset timing that the soft reset begins.
  localparam int CYCLES_FRAMES = 3;

  task automatic send_line_bursts(inout int id);
    for (int line = 0; line < HEIGHT; line++) send_burst(id++);
  endtask

  task automatic run_cycles();
    logic [127:0] status;
    int id;
    id = 0;
    send_burst(id++);
    for (int frame = 0; frame < CYCLES_FRAMES; frame++) begin
      send_line_bursts(id);
      check_status(status);
      slice_limit(status, $sformatf("after frame %0d of the standard's setup", frame));
    end

    // the next burst waits out the 1 us after a soft reset
    send_burst(id++);
    #2000.0;
    send_burst(id++);
    check_status(status);
    if (status[23:0] !== 24'd0) fail($sformatf("slice_cycles %h after the soft reset, expected 0", status[23:0]));
    $display("FIGURE slice_cycles %0d", slice_cycles_largest);
  endtask

  task automatic run_cycles_late();
    logic [127:0] status;
    int id;
    id = 0;
    send_burst(id++);
    send_line_bursts(id);
    check_status(status);
    slice_limit(status, "after the frame of the late-transmission setup");

    send_burst(id++);
    send_burst(id++);
    check_status(status);
    slice_limit(status, "after the one-column windows");
    $display("FIGURE slice_cycles %0d", slice_cycles_largest);
  endtask

  task automatic run_mbist_jtag();
    logic [127:0] status;
    logic [15:0] mbist;
    bit seen_running;
    realtime started;

    // TAP
    check_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    check_idcode("with IR IDCODE");
    tap_instruction(IR_BYPASS);
    check_bypass("with IR 1111");
    tap_instruction(4'b0101);
    check_bypass("with an unused IR code");
    check_idcode_paused();
    read_mbist(mbist);
    if (mbist !== 16'd0) fail($sformatf("MBIST status %h after reset, expected 0", mbist));
    send_burst(0);

    // rst_n pulse while byte_clk stands still
    #2000.0;
    assert_rst();
    #1000.0;
    if (!byte_clk_stopped) fail("byte_clk runs during the reset");
    release_rst();
    #2000.0;
    send_burst(1);
    check_status(status);

    // rst_n pulse in test mode with byte_clk stopped, which still resets the byte_clk domain
    test_mode = 1'b1;
    #100.0;
    assert_rst();
    #1000.0;
    release_rst();
    #100.0;
    test_mode = 1'b0;
    check_status(status);

    // rst_n in the middle of a two-row write; the host stops sending with it. A
    // STATUS read and an MBIST start during rst_n are never carried out.
    fork
      send_burst(2);
      begin
        longint start;
        start = bus_words;
        wait (bus_words >= start + 750);
        assert_rst();
        cut_burst();
      end
    join
    read_status(status);
    if (status !== '0) fail($sformatf("STATUS %h during rst_n, expected 0", status));
    start_mbist();
    tap_instruction(IR_BYPASS);
    release_rst();
    send_burst(3);
    check_bypass("after rst_n");
    read_mbist(mbist);
    if (mbist !== 16'd0) fail($sformatf("MBIST status %h after a start during rst_n, expected 0", mbist));
    check_status(status);

    // rst_n released in the middle of a burst
    fork
      send_burst(4);
      begin
        longint start;
        start = bus_words;
        wait (bus_words >= start + 100);
        assert_rst();
        wait (bus_words >= start + 150);
        release_rst();
      end
    join
    send_burst(5);
    check_status(status);

    // jtag_trst_n in the middle of a STATUS scan, with a write under way
    fork
      send_burst(6);
      begin
        fork
          read_status(status);
          begin
            #(TCK_PERIOD * 40);
            jtag_trst_n = 1'b0;
            tap_check_on = 1'b0;
          end
        join
        jtag_trst_n = 1'b1;
        tap_check_on = 1'b1;
        tck_move(1'b0);
        check_idcode("first access after jtag_trst_n");
      end
    join
    check_status(status);

    // MBIST started during a write
    fork
      send_burst(7);
      begin
        #20000.0;
        start_mbist();
      end
    join_any
    started = $realtime;
    seen_running = 1'b0;
    do begin
      #50000.0;
      read_mbist(mbist);
      if (mbist[15]) seen_running = 1'b1;
    end while (!mbist[14] && $realtime - started < 3.0e6);
    wait_bus_empty();
    if (!seen_running) fail("MBIST never seen running");
    if (mbist !== {1'b0, 1'b1, 1'b1, 2'b00, 11'd0})
      fail($sformatf("MBIST status %h, expected done and pass with no fail bit", mbist));
    $display("MBIST done after about %0d us", $rtoi(($realtime - started) / 1000.0));
    forget_all();
    registers_to_reset();
    locked = 1'b0;
    check_status(status);
    send_burst(8);

    // link errors, each followed by a good slice
    for (int id = 9; id < 33; id++) send_burst(id);
    check_status(status);

    // short error bursts until every counter that they reach reads 255
    for (int id = 33; id < 33 + SATURATION_BURSTS; id++) send_burst(id);
    check_status(status);

    // DCS soft reset mid-slice with the host still sending, then the first burst that the
    // interface allows, 1 us after the soft reset. The link must drop the tail uncounted. A TAP
    // scan starts with the soft reset, and the MBIST status must come through it unchanged.
    fork
      begin
        send_burst(33 + SATURATION_BURSTS, SOFT_TAIL);
        idle_bus(50 - 8 - SOFT_TAIL);
        after_reset = 1'b1;
        send_burst(34 + SATURATION_BURSTS);
      end
      begin
        wait (bus_level > SOFT_TAIL + 8);
        wait (bus_level <= SOFT_TAIL + 8);
        read_mbist(mbist);
        if (mbist !== {1'b0, 1'b1, 1'b1, 2'b00, 11'd0})
          fail($sformatf("MBIST status %h after a soft reset, expected it kept at done and pass", mbist));
      end
    join
    check_screen();
    check_status(status);
    send_burst(35 + SATURATION_BURSTS);
    check_status(status);

    // MBIST with test_mode high for a while in its first pass, when every SRAM is
    // held deselected. The fail bits that this may leave are cleared by the next start.
    start_mbist();
    #100000.0;
    test_mode = 1'b1;
    #10000.0;
    test_mode = 1'b0;
    wait_mbist_done(mbist);
    $display("MBIST status %h after a run with test_mode raised", mbist);
    if (!mbist[14]) fail("MBIST with test_mode raised never done");

    // a clean run, which must end within 1% of its 128,000 core cycles. jtag_trst_n comes
    // in the middle of it, and the first TCK cycle after it leads to a status read.
    start_mbist();
    started = $realtime;
    #20000.0;
    jtag_trst_n = 1'b0;
    #(TCK_PERIOD * 3);
    jtag_trst_n = 1'b1;
    tck_move(1'b0);
    read_mbist(mbist);
    if (mbist !== {1'b1, 15'd0})
      fail($sformatf("MBIST status %h after jtag_trst_n, expected running with no fail bit", mbist));
    #(MBIST_CYCLES * 0.99 * core_period - ($realtime - started));
    read_mbist(mbist);
    if (mbist[14] || !mbist[15])
      fail($sformatf("MBIST status %h after %0d core cycles, expected running", mbist, $rtoi(MBIST_CYCLES * 0.99)));
    while (!mbist[14] && $realtime - started < MBIST_CYCLES * 1.01 * core_period) read_mbist(mbist);
    if (mbist !== {1'b0, 1'b1, 1'b1, 2'b00, 11'd0})
      fail($sformatf("MBIST status %h by %0d core cycles, expected done and pass with no fail bit", mbist,
                     $rtoi(MBIST_CYCLES * 1.01)));
    $display("MBIST done within %0d core cycles", $rtoi(($realtime - started) / core_period));

    requests_around_reset();
  endtask

  // MBIST STARTS AROUND RST_N
  // From Run-Test/Idle with jtag_tck parked low, tap_scan reaches the falling edge in
  // Update-DR 5.2 jtag_tck periods after it starts.
  localparam real UPDATE_FALL = 5.2 * TCK_PERIOD;

  // Starts MBIST with its falling edge in Update-DR edge_to_rise ns before rst_n rises,
  // or after it when negative. rst_n rises phase ns after a core_clk edge, so the core
  // domain leaves reset two core periods less phase after rst_n.
  task automatic start_at_release(input real edge_to_rise, input real phase, output logic [15:0] status);
    logic [127:0] data;
    real wait_ns;

    tap_instruction(IR_MBIST_CTRL);
    assert_rst();
    wait_core(4);
    wait_ns = phase - UPDATE_FALL - edge_to_rise;
    while (wait_ns < 0.0) wait_ns += core_period;
    #(wait_ns);
    fork
      tap_data(1, 128'd1, data);
      begin
        #(UPDATE_FALL + edge_to_rise);
        release_rst();
      end
    join
    wait_core(60);
    read_mbist(status);
  endtask

  // A start made while the core domain is in reset is ignored, also after the reset ends.
  // At 85 MHz the core leaves reset 20.5 ns (phase 3.0) or 14.0 ns (phase 9.5) after rst_n
  // rises, so every start below up to 12 ns after the rise is made in reset. A start 40 ns
  // after the rise comes after the core's first cycle out of reset and must be taken.
  task automatic requests_around_reset();
    logic [15:0] mbist;
    real leads [4] = '{12.0, 4.0, -4.0, -12.0};
    real phases [2] = '{3.0, 9.5};

    foreach (phases[p]) begin
      foreach (leads[e]) begin
        start_at_release(leads[e], phases[p], mbist);
        if (mbist !== 16'd0)
          fail($sformatf("MBIST status %h after a start made %0.1f ns before rst_n rose and %0.1f ns before the core left reset, expected 0",
                         mbist, leads[e], 2.0 * core_period - phases[p] + leads[e]));
      end
    end

    start_at_release(-40.0, 3.0, mbist);
    if (mbist !== {1'b1, 15'd0})
      fail($sformatf("MBIST status %h after a start 40 ns after rst_n rose, expected running", mbist));

    assert_rst();
    wait_core(4);
    release_rst();
    wait_core(60);
    read_mbist(mbist);
    if (mbist !== 16'd0) fail($sformatf("MBIST status %h after the run that rst_n cut, expected 0", mbist));
  endtask

  // MBIST STATUS ACROSS RST_N AND PAUSES OF JTAG_TCK
  // Every read below comes at least two jtag_tck periods and 20 ns after rst_n falls, or
  // after the word last changes, so the specification fixes its value.
  localparam logic [15:0] MBIST_RUNNING = {1'b1, 15'd0};
  localparam logic [15:0] MBIST_PASSED = {1'b0, 1'b1, 1'b1, 13'd0};
  localparam real RESET_HOLD = 10000.0;
  localparam real FIRST_READ = 600.0;
  localparam real READ_SPACING = 2500.0;
  localparam int PAUSE_CYCLES = 131000;     // past the latest end of a run, 1% over 128,000
  int status_reads = 0;

  // One DR scan of MBIST_STATUS, with IR already 1001.
  task automatic expect_mbist(input logic [15:0] wanted, input string when);
    logic [127:0] data;
    tap_data(16, '0, data);
    status_reads++;
    if (data[15:0] !== wanted) fail($sformatf("MBIST_STATUS %h %s, expected %h", data[15:0], when, wanted));
  endtask

  task automatic start_and_read();
    start_mbist();
    tap_instruction(IR_MBIST_STATUS);
    expect_mbist(MBIST_RUNNING, "after the start");
  endtask

  // rst_n falls delay ns after the last scan and stays low for 10 us, while jtag_tck runs on in
  // Run-Test/Idle. A read starts 0.6 us after the fall, then one every 2.5 us until rst_n rises,
  // and one more three jtag_tck cycles after the rise.
  task automatic reset_with_reads(input real delay, input string label);
    realtime fall_at;
    realtime rise_at;
    realtime next_read;
    fall_at = $realtime + delay;
    rise_at = fall_at + RESET_HOLD;
    fork
      begin
        #(delay) assert_rst();
        #(RESET_HOLD) release_rst();
      end
      begin
        next_read = fall_at + FIRST_READ;
        while (next_read < rise_at) begin
          while ($realtime < next_read) tck_move(1'b0);
          expect_mbist(16'd0, $sformatf("%s, read started %0.2f us after rst_n fell", label,
                                        ($realtime - fall_at) / 1000.0));
          next_read += READ_SPACING;
        end
        while ($realtime < rise_at) tck_move(1'b0);
        repeat (3) tck_move(1'b0);
        expect_mbist(16'd0, $sformatf("%s, read started %0.2f us after rst_n rose", label,
                                      ($realtime - rise_at) / 1000.0));
      end
    join
  endtask

  // jtag_tck rests low in Run-Test/Idle from the last scan on. rst_n is low for four core
  // cycles, and the next scan starts 0.6 us after it fell.
  task automatic reset_tck_stopped(input real delay);
    realtime fall_at;
    start_and_read();
    #(delay) assert_rst();
    fall_at = $realtime;
    #(4.0 * core_period) release_rst();
    #(fall_at + FIRST_READ - $realtime);
    expect_mbist(16'd0, $sformatf("with jtag_tck stopped %0.1f ns before rst_n fell", delay));
  endtask

  // jtag_tck stops low across the end of a run, after idle_cycles in Run-Test/Idle, and
  // the first two scans after the pause must show done and pass.
  task automatic pause_across_end(input int idle_cycles);
    start_and_read();
    repeat (idle_cycles) tck_move(1'b0);
    tck_park();
    #(PAUSE_CYCLES * core_period);
    expect_mbist(MBIST_PASSED, $sformatf("in the first scan after a pause (%0d cycles in Run-Test/Idle before it)",
                                         idle_cycles));
    expect_mbist(MBIST_PASSED, $sformatf("in the second scan after a pause (%0d cycles in Run-Test/Idle before it)",
                                         idle_cycles));
  endtask

  task automatic run_mbist_status();
    real running_delays [7] = '{137.3, 221.9, 306.2, 389.7, 473.1, 558.6, 642.4};
    real stopped_delays [5] = '{143.7, 1046.3, 2513.9, 4811.5, 9377.2};
    real passed_delays [2] = '{189.4, 526.1};
    int errors_before;

    tap_instruction(IR_MBIST_STATUS);
    expect_mbist(16'd0, "after power-on");

    // rst_n during a run, jtag_tck running
    errors_before = errors;
    foreach (running_delays[i]) begin
      start_and_read();
      reset_with_reads(running_delays[i], $sformatf("rst_n %0.1f ns after the last scan of a run", running_delays[i]));
    end
    $display("rst_n during a run with jtag_tck running: %0d resets, %0d errors", $size(running_delays),
             errors - errors_before);

    // rst_n during a run, jtag_tck stopped
    errors_before = errors;
    foreach (stopped_delays[i]) reset_tck_stopped(stopped_delays[i]);
    $display("rst_n during a run with jtag_tck stopped: %0d resets, %0d errors", $size(stopped_delays),
             errors - errors_before);

    // end of a run during a pause of jtag_tck, then rst_n after the run
    foreach (passed_delays[i]) begin
      errors_before = errors;
      pause_across_end(10 * i);
      $display("run ended during a pause after %0d idle cycles: %0d errors", 10 * i, errors - errors_before);
      errors_before = errors;
      reset_with_reads(passed_delays[i], $sformatf("rst_n %0.1f ns after the last scan of a passed run",
                                                   passed_delays[i]));
      $display("rst_n after a passed run: %0d errors", errors - errors_before);
    end
    $display("%0d MBIST_STATUS reads", status_reads);
  endtask

  // WATCHDOG
  // Each limit is about half again the run's simulated time when it passes.
  initial begin
    real limit_ms;
    #1.0;
    case (test_name)
      "burst": limit_ms = 20.0;
      "mbist_jtag": limit_ms = 20.0;
      "mbist_status": limit_ms = 5.0;
      default: limit_ms = 15.0;
    endcase
    #(limit_ms * 1.0e6 - 1.0);
    $display("ERROR: watchdog after %0.1f ms of simulated time", limit_ms);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);
    // the MBIST status run sends no traffic and has no case files
    if (test_name != "mbist_status") load_cases();
    power_on();
    case (test_name)
      "workload": run_frame_write(12);
      "burst": run_burst();
      "ich": run_frame_write(4);
      "scale": run_frame_write(4);
      "cycles": run_cycles();
      "cycles_late": run_cycles_late();
      "partial": run_partial();
      "mbist_jtag": run_mbist_jtag();
      "mbist_status": run_mbist_status();
      default: fail({"unknown run ", test_name});
    endcase
    if (pixel_errors > 10) $display("%0d pixel errors in all", pixel_errors);
    if (timing_errors > 10) $display("%0d timing errors in all", timing_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "run %s failed", test_name);
    end
  end

endmodule
