`timescale 1ns/1ps

module ratebuf_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam logic [32:0] MARK_ABORT = {1'b1, 32'h0000_000A};
  localparam logic [32:0] MARK_CLEAR = {1'b1, 32'h0000_000F};
  localparam logic [22:0] MARK_SKIP  = 23'h2E_0F00;  // with the word count in the low nine bits

  int failures = 0;
  int checks = 0;
  int seed = 1;

  logic core_clk = 1'b0;
  logic byte_clk = 1'b0;
  logic byte_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  logic        byte_clear = 1'b0;
  logic        wr_en = 1'b0;
  logic [31:0] wr_data = '0;
  logic        commit = 1'b0;
  logic        rollback = 1'b0;
  logic        abort = 1'b0;
  logic        wr_full;
  logic        wr_marks_full;
  logic        clear = 1'b0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready = 1'b0;
  logic        rd_skip = 1'b0;
  logic [8:0]  rd_skip_words = '0;
  logic        rd_abort;
  logic        rd_abort_clr = 1'b0;

  ratebuf dut (
    .byte_clk      (byte_clk),
    .byte_rst_n    (byte_rst_n),
    .byte_clear    (byte_clear),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .commit        (commit),
    .rollback      (rollback),
    .abort         (abort),
    .wr_full       (wr_full),
    .wr_marks_full (wr_marks_full),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (clear),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .rd_skip       (rd_skip),
    .rd_skip_words (rd_skip_words),
    .rd_abort      (rd_abort),
    .rd_abort_clr  (rd_abort_clr),
    .test_mode     (1'b0),
    .bist_en       (1'b0),
    .bist_wr_en    (1'b0),
    .bist_wr_addr  (8'd0),
    .bist_wr_data  (32'd0),
    .bist_rd_en    (1'b0),
    .bist_rd_addr  (8'd0),
    .bist_dout_b   ()
  );

  logic [32:0] want [$];
  logic [32:0] seen [$];
  logic [32:0] pending [$];   // written, not yet committed
  int          overflows = 0;
  int          aborts = 0;
  int          stops = 0;
  int          skips_total = 0;

  // WRITE SIDE
  task automatic byte_tick();
    #10 byte_clk = 1'b1;
    #10 byte_clk = 1'b0;
  endtask

  task automatic drive(input logic we, input logic [31:0] data, input logic cm, input logic rb, input logic ab);
    #1;
    wr_en    = we;
    wr_data  = data;
    commit   = cm;
    rollback = rb;
    abort    = ab;
    byte_tick();
    #1;
    wr_en    = 1'b0;
    commit   = 1'b0;
    rollback = 1'b0;
    abort    = 1'b0;
  endtask

  // One line of words, ended by a commit, a rollback or an abort. A full
  // buffer rolls the line back as the link does on an overflow.
  task automatic line(input int words, input int ending);
    logic [31:0] value;
    for (int i = 0; i < words; i++) begin
      #1;
      if (wr_full) begin
        overflows++;
        pending.delete();
        drive(1'b0, '0, 1'b0, 1'b1, 1'b0);
        return;
      end
      value = $urandom;
      pending.push_back({1'b0, value});
      drive(1'b1, value, 1'b0, 1'b0, 1'b0);
    end
    case (ending)
      0: begin
        while (pending.size() != 0) want.push_back(pending.pop_front());
        drive(1'b0, '0, 1'b1, 1'b0, 1'b0);
      end
      1: begin
        pending.delete();
        drive(1'b0, '0, 1'b0, 1'b1, 1'b0);
      end
      default: begin
        // abort after a rollback, only with a free mark
        pending.delete();
        if (wr_marks_full) begin
          drive(1'b0, '0, 1'b0, 1'b1, 1'b0);
        end else begin
          aborts++;
          want.push_back(MARK_ABORT);
          drive(1'b0, '0, 1'b1, 1'b1, 1'b1);
        end
      end
    endcase
  endtask

  // READ SIDE: a decoder that stalls at random, skips words now and then and
  // takes a while to clear an abort
  int ready_percent = 70;
  int skip_permille = 0;
  int abort_wait = 0;
  bit hold_reader = 1'b0;
  bit directed_skip = 1'b0;

  always @(posedge core_clk) begin
    rd_ready     <= !hold_reader && ($urandom_range(99) < ready_percent);
    rd_abort_clr <= 1'b0;
    // a directed skip drives rd_skip itself, which would otherwise race this clear on the same edge
    if (!directed_skip) begin
      rd_skip <= 1'b0;
    end
    if (rd_valid && rd_ready) begin
      seen.push_back({1'b0, rd_data});
    end
    // a new skip only once the last one is done, as the decoder issues one a slice
    if (!hold_reader && !rd_ready && (dut.skip_left_q == 9'd0) && !rd_skip &&
        ($urandom_range(999) < skip_permille)) begin
      automatic logic [8:0] count = 9'($urandom_range(120, 1));
      rd_skip       <= 1'b1;
      rd_skip_words <= count;
      rd_ready      <= 1'b0;
      seen.push_back({1'b1, MARK_SKIP, count});
    end
    if (rd_abort && !rd_abort_clr && !hold_reader) begin
      if (abort_wait == 3) begin
        seen.push_back(MARK_ABORT);
        rd_abort_clr <= 1'b1;
        abort_wait = 0;
      end else begin
        abort_wait++;
      end
    end
    if (rd_valid && rd_abort) begin
      failures++;
      $display("FAIL: rd_valid together with rd_abort");
    end
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // A skip token in the reader's log drops that many of the expected words, or
  // fewer where an abort mark comes first.
  task automatic compare(input string phase);
    int errors = 0;
    int i = 0;
    int skipped = 0;
    foreach (seen[n]) begin
      if (seen[n][32] && (seen[n][31:9] == MARK_SKIP)) begin
        for (int k = 0; k < int'(seen[n][8:0]) && i < want.size() && want[i] != MARK_ABORT; k++) begin
          i++;
          skipped++;
        end
      end else begin
        if ((i >= want.size() || seen[n] !== want[i]) && errors < 5) begin
          errors++;
          $display("  %s item %0d: got %h, expected %h", phase, i, seen[n], (i < want.size()) ? want[i] : 'x);
        end
        i++;
      end
    end
    check(i == want.size(), $sformatf("%s: %0d items read or skipped, expected %0d", phase, i, want.size()));
    check(errors == 0, {phase, ": words and abort marks in order"});
    skips_total += skipped;
  endtask

  task automatic traffic(input int lines);
    for (int n = 0; n < lines; n++) begin
      int pick = $urandom_range(9);
      line($urandom_range(60, 1), (pick < 7) ? 0 : (pick < 9) ? 1 : 2);
      if ($urandom_range(9) == 0) begin
        // eight idle cycles, then byte_clk stops
        repeat (8) drive(1'b0, '0, 1'b0, 1'b0, 1'b0);
        stops++;
        #($urandom_range(2000, 100));
      end
    end
    repeat (8) drive(1'b0, '0, 1'b0, 1'b0, 1'b0);
  endtask

  // Soft reset order: the core side clears first, then the write side.
  task automatic soft_clear();
    @(posedge core_clk);
    clear <= 1'b1;
    @(posedge core_clk);
    clear <= 1'b0;
    repeat (3) byte_tick();
    #1 byte_clear = 1'b1;
    byte_tick();
    #1 byte_clear = 1'b0;
    seen.delete();
    want.delete();
    repeat (4) byte_tick();
  endtask

  task automatic skip_request(input int count);
    @(posedge core_clk);
    directed_skip = 1'b1;
    seen.push_back({1'b1, MARK_SKIP, 9'(count)});
    rd_skip_words <= 9'(count);
    rd_skip <= 1'b1;
    @(posedge core_clk);
    rd_skip <= 1'b0;
    directed_skip = 1'b0;
  endtask

  // Directed skips: words present, words still to come, and an abort mark inside
  // the skipped range.
  task automatic skip_cases();
    int waited;
    hold_reader = 1'b1;
    repeat (2) @(posedge core_clk);
    seen.delete();
    want.delete();

    // present: 150 of 200 published words, then the rest reads at once
    line(60, 0);
    line(60, 0);
    line(60, 0);
    line(20, 0);
    #2000;
    skip_request(150);
    waited = 0;
    while (!rd_valid && waited < 50) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited <= 6, $sformatf("150 present words skipped in %0d cycles", waited));
    hold_reader = 1'b0;
    #3000;
    compare("skip of present words");

    // to come: the skip waits for words that are published later
    hold_reader = 1'b1;
    seen.delete();
    want.delete();
    line(40, 0);
    #2000;
    skip_request(100);
    #2000;
    check(!rd_valid, "no word while the skip waits");
    line(50, 0);
    line(30, 0);
    #2000;
    check(dut.skip_left_q == 9'd0, "skip done once the words arrive");
    hold_reader = 1'b0;
    #3000;
    compare("skip of words to come");

    // abort mark: the skip ends at the mark and the abort shows
    hold_reader = 1'b1;
    seen.delete();
    want.delete();
    line(30, 0);
    line(20, 2);
    line(40, 0);
    #2000;
    skip_request(60);
    #1000;
    check(rd_abort, "skip stops at the abort mark");
    hold_reader = 1'b0;
    #3000;
    compare("skip up to an abort mark");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    byte_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    repeat (3) byte_tick();
    byte_rst_n = 1'b1;
    repeat (3) byte_tick();
    check(!wr_full, "write side ready after reset");

    // free-running reader
    traffic(200);
    #3000;
    compare("steady reader");

    // slow reader: the buffer fills and lines overflow
    ready_percent = 5;
    traffic(60);
    ready_percent = 90;
    #20000;
    compare("slow reader");
    check(overflows > 0, "full buffer reached");

    // soft clear with words and a publication in flight, then traffic again
    ready_percent = 0;
    line(30, 0);
    line(20, 0);
    soft_clear();
    check(!rd_valid, "read side empty after the clear");
    check(!wr_full, "write side ready after the clear");
    ready_percent = 80;
    traffic(100);
    #3000;
    compare("after clear");

    // reader that skips words now and then
    skip_permille = 20;
    traffic(200);
    #3000;
    skip_permille = 0;
    compare("skipping reader");
    check(skips_total > 0, "words skipped");

    // a skip may still wait for words that this phase never sends
    soft_clear();
    skip_cases();

    $display("ratebuf_tb: %0d overflows, %0d aborts, %0d clock stops, %0d words skipped",
             overflows, aborts, stops, skips_total);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ratebuf_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ratebuf_tb: timeout");
  end

endmodule
