// Unit testbench of scan-out reading a known frame through the arbiters and bank models.
`timescale 1ns / 1ps

module scanout_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic clear = 1'b0;
  logic hold = 1'b0;
  logic idle;

  always #5.882 core_clk = !core_clk;

  // CONFIGURATION

  logic       display_on = 1'b0;
  logic       sleep_out = 1'b0;
  logic       te_on = 1'b0;
  logic       te_mode = 1'b0;
  logic [8:0] tear_scanline = '0;
  logic [7:0] h_fp = 8'd4;
  logic [7:0] h_sync = 8'd4;
  logic [7:0] h_bp = 8'd8;
  logic [7:0] v_fp = 8'd2;
  logic [7:0] v_sync = 8'd2;
  logic [7:0] v_bp = 8'd4;

  logic [2:0]        so_req_valid;
  logic [10:0]       so_req_addr;
  logic [2:0]        so_req_ready;
  logic [2:0]        so_rsp_valid;
  logic [2:0][191:0] so_rsp_data;
  logic              pix_clk;
  logic              pix_hsync;
  logic              pix_vsync;
  logic              pix_de;
  logic [11:0]       pix_data;
  logic              te;

  scanout dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (clear),
    .hold          (hold),
    .test_mode     (1'b0),
    .idle          (idle),
    .display_on    (display_on),
    .sleep_out     (sleep_out),
    .te_on         (te_on),
    .te_mode       (te_mode),
    .tear_scanline (tear_scanline),
    .h_fp          (h_fp),
    .h_sync        (h_sync),
    .h_bp          (h_bp),
    .v_fp          (v_fp),
    .v_sync        (v_sync),
    .v_bp          (v_bp),
    .so_req_valid  (so_req_valid),
    .so_req_addr   (so_req_addr),
    .so_req_ready  (so_req_ready),
    .so_rsp_valid  (so_rsp_valid),
    .so_rsp_data   (so_rsp_data),
    .pix_clk       (pix_clk),
    .pix_hsync     (pix_hsync),
    .pix_vsync     (pix_vsync),
    .pix_de        (pix_de),
    .pix_data      (pix_data),
    .te            (te)
  );

  // GRAM

  function automatic logic [23:0] pixel(input int x, input int y);
    return {8'(x + 3 * y), 8'((5 * x) ^ y), 8'(7 * y + x / 2 + 11)};
  endfunction

  logic [2:0]   load_valid = '0;
  logic [2:0]   load_ready;
  logic [10:0]  load_addr = '0;
  logic [2:0][191:0] load_data;

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic         bank_men;
    logic         bank_wen;
    logic         bank_ren;
    logic [10:0]  bank_addr;
    logic [191:0] bank_din;
    logic [191:0] bank_dout;
    logic [1:0]   wr_ready;
    logic [1:0]   pl_req_ready;
    logic [1:0]   pl_rsp_valid;
    logic         arb_idle;

    gram_arb u_arb (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .clear        (1'b0),
      .hold         (hold),
      .idle         (arb_idle),
      .so_req_valid (so_req_valid[g]),
      .so_req_addr  (so_req_addr),
      .so_req_ready (so_req_ready[g]),
      .so_rsp_valid (so_rsp_valid[g]),
      .pl_req_valid (2'b00),
      .pl_req_addr  ('0),
      .pl_req_ready (pl_req_ready),
      .pl_rsp_valid (pl_rsp_valid),
      .wr_valid     ({1'b0, load_valid[g]}),
      .wr_addr      ({11'd0, load_addr}),
      .wr_data      ({192'd0, load_data[g]}),
      .wr_ready     (wr_ready),
      .rsp_data     (so_rsp_data[g]),
      .bank_men     (bank_men),
      .bank_wen     (bank_wen),
      .bank_ren     (bank_ren),
      .bank_addr    (bank_addr),
      .bank_din     (bank_din),
      .bank_dout    (bank_dout)
    );

    assign load_ready[g] = wr_ready[0];

    for (genvar c = 0; c < 3; c++) begin : g_bank
      RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
        .A_CLK       (core_clk),
        .A_MEN       (bank_men),
        .A_WEN       (bank_wen),
        .A_REN       (bank_ren),
        .A_ADDR      (bank_addr),
        .A_DIN       (bank_din[64*c +: 64]),
        .A_DLY       (1'b1),
        .A_DOUT      (bank_dout[64*c +: 64]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
      );
    end
  end

  // Row m of line y sits in group m mod 3 at address 10y + m/3. Scan-out
  // reads even while asleep and goes first, so each write waits for its grant.
  task automatic load_frame();
    for (int a = 0; a < 1920; a++) begin
      for (int g = 0; g < 3; g++) begin
        int m;
        int y;
        m = 3 * (a % 10) + g;
        y = a / 10;
        for (int i = 0; i < 8; i++) begin
          logic [23:0] p;
          p = pixel(8 * m + i, y);
          load_data[g][8*i +: 8]       = p[23:16];
          load_data[g][64 + 8*i +: 8]  = p[15:8];
          load_data[g][128 + 8*i +: 8] = p[7:0];
        end
      end
      load_addr  = 11'(a);
      load_valid = 3'b111;
      while (load_valid != 0) begin
        logic [2:0] taken;
        taken = load_valid & load_ready;
        @(posedge core_clk);
        #1;
        load_valid = load_valid & ~taken;
      end
    end
  endtask

  // PANEL MODEL

  typedef struct packed {
    logic        hsync;
    logic        vsync;
    logic        de;
    logic [11:0] data;
  } pins_t;

  pins_t pins;
  pins_t pins_d1;
  pins_t pins_d2;
  pins_t pins_d3;
  logic  clk_d1;
  logic  te_d1;

  assign pins = '{pix_hsync, pix_vsync, pix_de, pix_data};

  int errors = 0;
  int cycle = 0;
  int frames = 0;
  int rising_edges = 0;

  // Both counters start at the first active pixel, as scan-out counts.
  int m_h_sync, m_h_bp, m_h_fp, m_v_sync, m_v_bp, m_v_fp;
  int h = 0;
  int v = 0;
  logic synced = 1'b0;
  logic m_awake = 1'b0;
  logic m_show = 1'b0;
  logic m_de = 1'b0;
  logic m_te = 1'b0;
  logic [23:0] m_pixel;
  logic vsync_before = 1'b0;
  logic check_data = 1'b1;      // off while rows may be stale
  int  te_skip = 0;             // pixels left unchecked after a te setting changes
  int  reads = 0;
  int  frame_reads = 0;
  int  te_high = 0;

  event frame_start;

  function automatic int h_total();
    return 240 + m_h_fp + m_h_sync + m_h_bp;
  endfunction

  function automatic int v_total();
    return 192 + m_v_fp + m_v_sync + m_v_bp;
  endfunction

  task automatic take_frame_settings();
    m_h_sync = h_sync;
    m_h_bp   = h_bp;
    m_h_fp   = h_fp;
    m_v_sync = v_sync;
    m_v_bp   = v_bp;
    m_v_fp   = v_fp;
    m_awake  = sleep_out;
    m_show   = display_on;
  endtask

  task automatic panel_rise(input pins_t p);
    logic hsync;
    logic vsync;
    int line;
    rising_edges++;

    // lock on the first rise of pix_vsync
    if (!synced) begin
      if (p.vsync && !vsync_before) begin
        take_frame_settings();
        synced = 1'b1;
        h = 0;
        v = 192 + m_v_fp;
      end else begin
        vsync_before = p.vsync;
        return;
      end
    end
    vsync_before = p.vsync;

    if (h == 0 && v == 0) begin
      take_frame_settings();
      frames++;
      if (frames > 1 && check_data && frame_reads != 5760) begin
        $error("frame %0d: %0d rows read, expected 5760", frames - 1, frame_reads);
        errors++;
      end
      frame_reads = 0;
      ->frame_start;
    end

    hsync   = m_awake && h >= 240 + m_h_fp && h < 240 + m_h_fp + m_h_sync;
    vsync   = m_awake && v >= 192 + m_v_fp && v < 192 + m_v_fp + m_v_sync;
    m_de    = m_awake && m_show && h < 240 && v < 192;
    m_pixel = (h < 240 && v < 192) ? pixel(h, v) : 24'd0;
    line    = (tear_scanline != 0) ? int'(tear_scanline) : 192;
    m_te    = te_on && m_awake && (v >= line || (te_mode && h >= 240));

    if (p.hsync != hsync || p.vsync != vsync || p.de != m_de) begin
      $error("frame %0d line %0d pixel %0d: hsync %b vsync %b de %b, expected %b %b %b", frames, v, h,
             p.hsync, p.vsync, p.de, hsync, vsync, m_de);
      errors++;
    end
    if ((check_data || !m_de) && p.data != (m_de ? {m_pixel[23:16], m_pixel[15:12]} : 12'd0)) begin
      $error("frame %0d pixel (%0d, %0d): rising data %h", frames, h, v, p.data);
      errors++;
    end

    h++;
    if (h == h_total()) begin
      h = 0;
      v++;
      if (v == v_total()) v = 0;
    end
  endtask

  task automatic panel_fall(input pins_t p);
    if (!synced) return;
    if ((check_data || !m_de) && p.data != (m_de ? {m_pixel[11:8], m_pixel[7:0]} : 12'd0)) begin
      $error("frame %0d: falling data %h, expected %h", frames, p.data, m_de ? {m_pixel[11:8], m_pixel[7:0]} : 12'd0);
      errors++;
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      // every change two cycles ahead of a pix_clk edge
      if (pins_d2 != pins_d3 && pix_clk == clk_d1) begin
        $error("pixel output changed at cycle %0d, not two cycles before a pix_clk edge", cycle - 2);
        errors++;
      end
      if (pix_clk != clk_d1) begin
        if (pix_clk) begin
          panel_rise(pins_d1);
        end else begin
          panel_fall(pins_d1);
          if (synced && te_skip == 0 && te_d1 != m_te) begin
            $error("frame %0d line %0d pixel %0d: te %b", frames, v, h - 1, te_d1);
            errors++;
          end
          if (te_skip > 0) te_skip--;
          if (te_d1) te_high++;
        end
      end
      if (|(so_req_valid & so_req_ready)) begin
        reads++;
        frame_reads++;
      end
    end
    pins_d3 = pins_d2;
    pins_d2 = pins_d1;
    pins_d1 = pins;
    clk_d1  = pix_clk;
    te_d1   = te;
  end

  // pix_clk high four cycles, low four
  int clk_run = 0;
  logic clk_last = 1'b0;
  always @(posedge core_clk) begin
    #1;
    if (core_rst_n) begin
      if (pix_clk == clk_last) begin
        clk_run++;
      end else begin
        if (clk_run != 4 && cycle > 20) begin
          $error("pix_clk level held %0d cycles", clk_run);
          errors++;
        end
        clk_run = 1;
      end
    end
    clk_last = pix_clk;
  end

  task automatic wait_frames(input int n);
    repeat (n) @(frame_start);
  endtask

  task automatic mid_frame();
    @(frame_start);
    repeat (100000) @(posedge core_clk);
    #1;
  endtask

  // TESTS

  // Settings change right after an edge, and te is not judged for the two
  // pixels around the change.
  task automatic te_settings(input logic on, input logic mode, input int line);
    te_on         = on;
    te_mode       = mode;
    tear_scanline = 9'(line);
    te_skip       = 2;
  endtask

  task automatic porches(input int hf, input int hs, input int hb, input int vf, input int vs, input int vb);
    h_fp   = 8'(hf);
    h_sync = 8'(hs);
    h_bp   = 8'(hb);
    v_fp   = 8'(vf);
    v_sync = 8'(vs);
    v_bp   = 8'(vb);
  endtask

  initial begin
    int reads_before;

    repeat (3) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    load_frame();
    if ($isunknown({pix_clk, pix_hsync, pix_vsync, pix_de, pix_data, te, so_req_valid, idle})) begin
      $error("control output unknown after reset");
      errors++;
    end

    // asleep after reset: outputs low, pix_clk running
    repeat (20000) @(posedge core_clk);
    if (rising_edges < 2000 || synced) begin
      $error("asleep: %0d pix_clk edges, synced %b", rising_edges, synced);
      errors++;
    end

    // wake with the display on, shown from the next frame start
    #1;
    display_on = 1'b1;
    sleep_out  = 1'b1;
    te_settings(1'b1, 1'b0, 0);
    wait_frames(3);
    $display("frame %0d: default timing, te mode 0", frames);

    // te mode 1, then te line 100 with the shortest porches
    mid_frame();
    te_settings(1'b1, 1'b1, 0);
    mid_frame();
    te_settings(1'b1, 1'b0, 100);
    porches(1, 1, 1, 1, 1, 1);
    wait_frames(2);
    $display("frame %0d: shortest porches, te line 100", frames);

    // no blanking at all, then mode 1 with a te line and mixed porches
    porches(0, 0, 0, 0, 0, 0);
    te_settings(1'b1, 1'b0, 150);
    wait_frames(2);
    $display("frame %0d: no blanking", frames);
    porches(20, 3, 9, 3, 5, 2);
    te_settings(1'b1, 1'b1, 195);
    wait_frames(2);
    $display("frame %0d: mixed porches, te mode 1 from line 195", frames);

    // hold: no reads, timing runs, rows go stale
    repeat (50000) @(posedge core_clk);
    #1;
    hold = 1'b1;
    check_data = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    reads_before = reads;
    repeat (20000) @(posedge core_clk);
    if (reads != reads_before || !idle) begin
      $error("hold: %0d reads, idle %b", reads - reads_before, idle);
      errors++;
    end
    #1 hold = 1'b0;
    wait_frames(1);
    check_data = 1'b1;
    wait_frames(1);

    // display off: syncs run, pixels 0
    mid_frame();
    display_on = 1'b0;
    wait_frames(2);
    $display("frame %0d: display off", frames);

    // sleep: everything low from the next frame, te low at once
    mid_frame();
    sleep_out = 1'b0;
    display_on = 1'b1;
    te_skip = 2;
    wait_frames(2);
    $display("frame %0d: asleep", frames);

    // wake mid-frame: shown from the next frame start
    mid_frame();
    sleep_out = 1'b1;
    te_skip = 2;
    wait_frames(2);

    // clear restarts the counters with the outputs low
    #1 clear = 1'b1;
    @(posedge core_clk);
    #1 clear = 1'b0;
    synced = 1'b0;
    te_settings(1'b0, 1'b0, 0);
    sleep_out = 1'b0;
    repeat (3000) @(posedge core_clk);
    if (pix_hsync || pix_vsync || pix_de || pix_data != 0 || te) begin
      $error("outputs not low after clear");
      errors++;
    end

    $display("frames %0d, te high in %0d pixels, %0d rows read", frames, te_high, reads);
    if (errors == 0) begin
      $display("PASS scanout_tb");
    end else begin
      $error("FAIL scanout_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
