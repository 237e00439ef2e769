`timescale 1ns/1ps

// Runs MBIST on the whole chip through its pins, for the RTL and for a netlist.
module mbist_chip_tb;

  localparam real CORE_HALF = 11.764 / 2.0;
  localparam real BYTE_HALF = 10.0;
  localparam real TCK_HALF  = 50.0;
  localparam int  POLL_LIMIT = 400;

  logic        core_clk;
  logic        byte_clk;
  logic        rst_n;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  wire  [7:0]  scan_out;
  wire         pix_clk;
  wire         pix_hsync;
  wire         pix_vsync;
  wire         pix_de;
  wire  [11:0] pix_data;
  wire         te;
  int          errors;

  alfonsino dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .byte_clk    (byte_clk),
    .byte_valid  (1'b0),
    .byte_data   (16'h0000),
    .jtag_tck    (tck),
    .jtag_tms    (tms),
    .jtag_tdi    (tdi),
    .jtag_trst_n (trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .jtag_tdo    (tdo),
    .scan_out    (scan_out),
    .pix_clk     (pix_clk),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pix_de      (pix_de),
    .pix_data    (pix_data),
    .te          (te)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    byte_clk = 1'b0;
    forever #(BYTE_HALF) byte_clk = ~byte_clk;
  end

  // JTAG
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

  task automatic shift_ir(input logic [3:0] value);
    logic unused;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], unused);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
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

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $error("%s: got %h, expected %h", name, got, expected);
      errors++;
    end else begin
      $display("%s: %h", name, got);
    end
  endtask

  // IDLE CLOCK
  // The MBIST engine's clock gate must hold its clock still while the engine is
  // idle in functional mode: from reset until the start, and after the run.
  logic idle_window;
  int   idle_edges;

  always @(posedge dut.u_core.u_mbist.bist_clk) begin
    if (idle_window) begin
      idle_edges <= idle_edges + 1;
    end
  end

  logic [31:0] value;
  int          polls;

  initial begin
    errors = 0;
    idle_window = 1'b0;
    idle_edges = 0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    rst_n = 1'b0;     // held from power-up
    #(2 * TCK_HALF);
    trst_n = 1'b0;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    rst_n = 1'b1;
    step(1'b0);
    idle_window = 1'b1;

    shift_dr(32, '0, value);
    check("idcode", value, 32'h1A1F_0001);
    check("outputs known after reset", 32'($isunknown({tdo, scan_out, pix_clk, pix_hsync, pix_vsync, pix_de, pix_data, te})), 32'd0);

    shift_ir(4'b1001);
    shift_dr(16, '0, value);
    check("mbist status after reset", value, 32'h0000);

    // START AND POLL EVERY 50 US
    shift_ir(4'b1000);
    idle_window = 1'b0;
    shift_dr(1, 32'd1, value);
    shift_ir(4'b1001);
    polls = 0;
    do begin
      repeat (500) step(1'b0);
      shift_dr(16, '0, value);
      polls++;
    end while (value[14] !== 1'b1 && polls < POLL_LIMIT);
    $display("mbist finished after %0d polls at %0t", polls, $time);
    check("mbist status at the end", value, 32'h6000);

    idle_window = 1'b1;
    repeat (1000) @(posedge core_clk);
    idle_window = 1'b0;
    check("mbist clock edges while idle", 32'(idle_edges), 32'd0);

    if (errors != 0) begin
      $fatal(1, "mbist_chip_tb: %0d errors", errors);
    end
    $display("mbist_chip_tb: PASS");
    $finish;
  end

endmodule
