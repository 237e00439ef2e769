`timescale 1ns/1ps

module mbist_tb;

  localparam real PERIOD = 11.764;
  localparam int  TIMEOUT_CYCLES = 200_000;

  logic        clk;
  logic        rst_n = 1'b1;
  logic        start_req = 1'b0;
  logic        start_ack;
  logic        idle = 1'b0;
  logic        fault_on = 1'b0;
  logic        hold;
  logic        clear_req;
  logic        collar_clk;
  logic [10:0] collar_select;
  logic        collar_clear;
  logic        cmd_valid;
  logic        cmd_write;
  logic [10:0] cmd_addr;
  logic        cmd_invert;
  logic        cmd_checker;
  logic [10:0] collar_fail;
  logic        running;
  logic        done;
  logic        pass;
  logic [10:0] fail;
  int          errors;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  mbist dut (
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .test_mode     (1'b0),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .idle          (idle),
    .hold          (hold),
    .clear_req     (clear_req),
    .collar_clk    (collar_clk),
    .collar_select (collar_select),
    .collar_clear  (collar_clear),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_invert    (cmd_invert),
    .cmd_checker   (cmd_checker),
    .collar_fail   (collar_fail),
    .running       (running),
    .done          (done),
    .pass          (pass),
    .fail          (fail)
  );

  // MEMORIES AND COLLARS
  // Bank 5 (group 1, B) and rate buffer 1 carry a stuck cell that fault_on enables.
  logic [10:0] mem_bist_en;
  logic [10:0] mem_bist_men;

  for (genvar m = 0; m < 9; m++) begin : g_bank
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [10:0] bist_addr;
    logic [63:0] bist_din;
    logic [63:0] dout;

    mbist_collar #(.ADDR_WIDTH(11), .DATA_WIDTH(64)) u_collar (
      .clk         (collar_clk),
      .rst_n       (rst_n),
      .select      (collar_select[m]),
      .clear_fail  (collar_clear),
      .cmd_valid   (cmd_valid),
      .cmd_write   (cmd_write),
      .cmd_addr    (cmd_addr),
      .cmd_invert  (cmd_invert),
      .cmd_checker (cmd_checker),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .bist_dout   (dout),
      .fail        (collar_fail[m])
    );

    if (m == 5) begin : g_faulty
      mbist_stuck_gram u_bank (
        .clk       (clk),
        .test_mode (1'b0),
        .fault_on  (fault_on),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (11'd0),
        .din       (64'd0),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );
    end else begin : g_good
      sram_gram u_bank (
        .clk       (clk),
        .test_mode (1'b0),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (11'd0),
        .din       (64'd0),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );
    end

    assign mem_bist_en[m]  = bist_en;
    assign mem_bist_men[m] = bist_men;
  end

  for (genvar k = 0; k < 2; k++) begin : g_ratebuf
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] rd_data;

    mbist_collar #(.ADDR_WIDTH(8), .DATA_WIDTH(32)) u_collar (
      .clk         (collar_clk),
      .rst_n       (rst_n),
      .select      (collar_select[9 + k]),
      .clear_fail  (collar_clear),
      .cmd_valid   (cmd_valid),
      .cmd_write   (cmd_write),
      .cmd_addr    (cmd_addr[7:0]),
      .cmd_invert  (cmd_invert),
      .cmd_checker (cmd_checker),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .bist_dout   (rd_data),
      .fail        (collar_fail[9 + k])
    );

    if (k == 1) begin : g_faulty
      mbist_stuck_ratebuf u_ram (
        .wr_clk       (1'b0),
        .wr_en        (1'b0),
        .wr_addr      (8'd0),
        .wr_data      (32'd0),
        .rd_clk       (clk),
        .rd_en        (1'b0),
        .rd_addr      (8'd0),
        .rd_data      (rd_data),
        .test_mode    (1'b0),
        .fault_on     (fault_on),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_men & bist_wen),
        .bist_wr_addr (bist_addr),
        .bist_wr_data (bist_din),
        .bist_rd_en   (bist_men & bist_ren),
        .bist_rd_addr (bist_addr)
      );
    end else begin : g_good
      sram_ratebuf u_ram (
        .wr_clk       (1'b0),
        .wr_en        (1'b0),
        .wr_addr      (8'd0),
        .wr_data      (32'd0),
        .rd_clk       (clk),
        .rd_en        (1'b0),
        .rd_addr      (8'd0),
        .rd_data      (rd_data),
        .test_mode    (1'b0),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_men & bist_wen),
        .bist_wr_addr (bist_addr),
        .bist_wr_data (bist_din),
        .bist_rd_en   (bist_men & bist_ren),
        .bist_rd_addr (bist_addr)
      );
    end

    assign mem_bist_en[9 + k]  = bist_en;
    assign mem_bist_men[9 + k] = bist_men;
  end

  // ENABLE RULE AROUND BIST_EN
  // A BIST_EN change in the middle of a six-edge window needs the memory
  // enable low at all six edges, three with each value of BIST_EN.
  logic [3:0][10:0] en_history;
  logic [5:0][10:0] men_history;
  logic [10:0]      groups_entered;
  int               clear_count;
  int               access_before_idle;
  int               guard_violations;

  always @(posedge clk) begin
    en_history  <= {en_history[2:0], mem_bist_en};
    men_history <= {men_history[4:0], mem_bist_men};
    if (clear_req) begin
      clear_count <= clear_count + 1;
    end
    if (!idle && |mem_bist_men) begin
      access_before_idle <= access_before_idle + 1;
    end
    for (int m = 0; m < 11; m++) begin
      if ((en_history[3][m] !== en_history[2][m]) &&
          (men_history[0][m] | men_history[1][m] | men_history[2][m] |
           men_history[3][m] | men_history[4][m] | men_history[5][m]) !== 1'b0) begin
        guard_violations <= guard_violations + 1;
      end
      if (mem_bist_en[m]) begin
        groups_entered[m] <= 1'b1;
      end
    end
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $error("%s: got %h, expected %h", name, got, expected);
      errors++;
    end else begin
      $display("%s: %h", name, got);
    end
  endtask

  // Four-phase start as the TAP makes it
  task automatic request_start();
    start_req = 1'b1;
    wait (start_ack === 1'b1);
    #(3 * PERIOD);
    start_req = 1'b0;
    wait (start_ack === 1'b0);
  endtask

  // One MBIST run: start through the toggle, let the units report idle late,
  // then wait for done.
  task automatic run_mbist(output int cycles);
    clear_count = 0;
    access_before_idle = 0;
    guard_violations = 0;
    groups_entered = '0;
    idle = 1'b0;
    request_start();
    cycles = 0;
    while (!hold && cycles < 10) begin
      @(posedge clk);
      cycles++;
    end
    check("hold raised", 32'(hold), 32'd1);
    repeat (400) @(posedge clk);
    idle = 1'b1;
    while (!done && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
    check("done", 32'(done), 32'd1);
    check("hold dropped", 32'(hold), 32'd0);
    check("running with done", 32'(running), 32'd1);
    repeat (4) @(posedge clk);
    check("running", 32'(running), 32'd0);
    check("clear requests", 32'(clear_count), 32'd1);
    check("accesses before idle", 32'(access_before_idle), 32'd0);
    check("enable rule violations", 32'(guard_violations), 32'd0);
    check("memories entered", 32'(groups_entered), 32'h7FF);
  endtask

  int cycles;

  initial begin
    errors = 0;
    en_history = '0;
    men_history = '0;
    #(PERIOD);
    rst_n = 1'b0;
    #(3 * PERIOD);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check("idle after reset", {29'd0, running, done, hold}, 32'd0);

    // GOOD MEMORIES
    run_mbist(cycles);
    $display("run on good memories took %0d cycles", cycles);
    check("pass", 32'(pass), 32'd1);
    check("fail", 32'(fail), 32'd0);

    // STUCK CELLS IN BANK 5 AND RATE BUFFER 1
    fault_on = 1'b1;
    run_mbist(cycles);
    check("pass with stuck cells", 32'(pass), 32'd0);
    check("fail with stuck cells", 32'(fail), 32'b100_0010_0000);

    // A NEW RUN CLEARS THE FAILURES
    fault_on = 1'b0;
    run_mbist(cycles);
    check("pass after repair", 32'(pass), 32'd1);
    check("fail after repair", 32'(fail), 32'd0);

    // A REQUEST THAT IS PENDING ACROSS A CORE RESET STARTS NOTHING
    start_req = 1'b1;
    #(PERIOD / 3);
    rst_n = 1'b0;
    #(5 * PERIOD);
    rst_n = 1'b1;
    wait (start_ack === 1'b1);
    start_req = 1'b0;
    wait (start_ack === 1'b0);
    repeat (20) @(posedge clk);
    check("no run after a reset with a request pending", {29'd0, running, done, hold}, 32'd0);

    if (errors != 0) begin
      $fatal(1, "mbist_tb: %0d errors", errors);
    end
    $display("mbist_tb: PASS");
    $finish;
  end

endmodule
