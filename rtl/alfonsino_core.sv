// Core of the display driver: every unit, memory and synchronizer inside the pad ring.
module alfonsino_core #(
  parameter int NUM_DECODERS = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        byte_clk,
  input  logic        byte_valid,
  input  logic [15:0] byte_data,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,      // scan chains are stitched after placement
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        jtag_tdo,
  output logic [7:0]  scan_out,
  output logic        pix_clk,
  output logic        pix_hsync,
  output logic        pix_vsync,
  output logic        pix_de,
  output logic [11:0] pix_data,
  output logic        te
);

  // RESETS
  logic core_rst_n;
  logic byte_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_byte_rst (
    .clk       (byte_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (byte_rst_n)
  );

  // NETS BETWEEN UNITS
  // Per slice column k. With one decoder the nets of column 1 lose their readers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        rb_wr_en;
  logic [1:0][31:0]  rb_wr_data;
  logic [1:0]        rb_commit;
  logic [1:0]        rb_rollback;
  logic [1:0]        rb_abort;
  logic [1:0]        rb_full;
  logic [1:0]        rb_rd_valid;
  logic [1:0][31:0]  rb_rd_data;
  logic [1:0]        rb_rd_ready;
  logic [1:0]        dec_rd_valid;
  logic [1:0]        dec_rd_ready;
  logic [1:0]        rb_rd_abort;
  logic [1:0]        rb_rd_abort_clr;
  logic [1:0]        rb_rd_skip;
  logic [1:0][8:0]   rb_rd_skip_words;

  logic [1:0]        slice_start_valid;
  logic [1:0][3:0]   slice_row;
  logic [1:0]        slice_start_ready;

  logic [1:0]        grp_valid;
  logic [1:0]        grp_ready;
  logic [1:0][7:0]   grp_line;
  logic [1:0][5:0]   grp_index;
  logic [1:0][71:0]  grp_rgb;
  logic [1:0][71:0]  grp_ycc;
  logic [1:0]        grp_first;
  logic [1:0][7:0]   lb_written;

  logic [1:0]        pl_req_valid;
  logic [1:0]        pl_req_ready;
  logic [1:0][1:0]   pl_req_group;
  logic [1:0][10:0]  pl_req_addr;
  logic [1:0]        pl_rsp_valid;
  logic [1:0][191:0] pl_rsp_data;

  logic [1:0][2:0]   mg_wr_valid;
  logic [1:0][10:0]  mg_wr_addr;
  logic [1:0][191:0] mg_wr_data;
  logic [1:0][2:0]   mg_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // The decoders' busy flags and compression_en have no reader at this level.
  // The status snapshot already carries compression_en, and the link drops
  // memory writes while compression is off.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        dec_busy;
  logic              compression_en;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][11:0]  slice_cycles_max;

  // Per GRAM group g
  logic [2:0]        so_req_valid;
  logic [10:0]       so_req_addr;
  logic [2:0]        so_req_ready;
  logic [2:0]        so_rsp_valid;
  logic [2:0][191:0] so_rsp_data;
  logic [2:0]        arb_idle;
  logic [2:0][1:0]   arb_pl_req_ready;
  logic [2:0][1:0]   arb_pl_rsp_valid;
  logic [2:0][191:0] arb_rsp_data;

  // Configuration
  logic [1023:0]     pps;
  logic              display_on;
  logic              sleep_out;
  logic              te_on;
  logic              te_mode;
  logic [8:0]        tear_scanline;
  logic [7:0]        h_fp;
  logic [7:0]        h_sync;
  logic [7:0]        h_bp;
  logic [7:0]        v_fp;
  logic [7:0]        v_sync;
  logic [7:0]        v_bp;
  logic              clear;
  logic              snap_req_tgl;
  logic [127:0]      status_snap;

  // MBIST
  logic              mbist_start_req;
  logic              mbist_start_ack;
  logic              hold;
  logic              mbist_clear_req;
  logic              mbist_clk;
  logic [10:0]       collar_select;
  logic              collar_clear;
  logic              cmd_valid;
  logic              cmd_write;
  logic [10:0]       cmd_addr;
  logic              cmd_invert;
  logic              cmd_checker;
  logic [10:0]       collar_fail;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_pass;
  logic [10:0]       mbist_fail;
  logic              scanout_idle;

  // TAP
  tap u_tap (
    .jtag_tck         (jtag_tck),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .mbist_start_req  (mbist_start_req),
    .mbist_start_ack  (mbist_start_ack),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail),
    .snap_req_tgl     (snap_req_tgl),
    .status_snap      (status_snap)
  );

  // MBIST CONTROLLER
  // Merger writes and decoder reads stop at the arbiters under hold, and the
  // rate-buffer read sides stop once their decoders stop taking words, which
  // the quiet wait inside the controller covers.
  mbist u_mbist (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .start_req     (mbist_start_req),
    .start_ack     (mbist_start_ack),
    .idle          ((&arb_idle) & scanout_idle),
    .hold          (hold),
    .clear_req     (mbist_clear_req),
    .collar_clk    (mbist_clk),
    .collar_select (collar_select),
    .collar_clear  (collar_clear),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_invert    (cmd_invert),
    .cmd_checker   (cmd_checker),
    .collar_fail   (collar_fail),
    .running       (mbist_running),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail          (mbist_fail)
  );

  // LINK
  logic              wr_clear;
  logic [1:0]        rb_marks_full;
  logic              cmd_push;
  logic [39:0]       cmd_data;
  logic              cmd_full;
  logic              soft_req_tgl;
  logic [1:0]        soft_ack_gray;
  logic [6:0]        err_tgl;

  link u_link (
    .byte_clk      (byte_clk),
    .byte_rst_n    (byte_rst_n),
    .test_mode     (test_mode),
    .byte_data     (byte_data),
    .byte_valid    (byte_valid),
    .rb_wr_en      (rb_wr_en),
    .rb_wr_data    (rb_wr_data),
    .rb_commit     (rb_commit),
    .rb_rollback   (rb_rollback),
    .rb_abort      (rb_abort),
    .rb_full       (rb_full),
    .rb_marks_full (rb_marks_full),
    .wr_clear      (wr_clear),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_data),
    .cmd_full      (cmd_full),
    .soft_req_tgl  (soft_req_tgl),
    .soft_ack_gray (soft_ack_gray),
    .hold_async    (hold),
    .err_tgl       (err_tgl)
  );

  // COMMAND FIFO
  logic              cmd_valid_core;
  logic [39:0]       cmd_data_core;
  logic              cmd_pop;

  cmdfifo u_cmdfifo (
    .byte_clk   (byte_clk),
    .byte_rst_n (byte_rst_n),
    .byte_clear (wr_clear),
    .wr_en      (cmd_push),
    .wr_data    (cmd_data),
    .wr_full    (cmd_full),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear),
    .rd_valid   (cmd_valid_core),
    .rd_data    (cmd_data_core),
    .rd_ready   (cmd_pop)
  );

  // CONFIGURATION
  cfg u_cfg (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cmd_valid         (cmd_valid_core),
    .cmd_data          (cmd_data_core),
    .cmd_pop           (cmd_pop),
    .soft_req_tgl      (soft_req_tgl),
    .soft_ack_gray     (soft_ack_gray),
    .mbist_clear_req   (mbist_clear_req),
    .clear             (clear),
    .pps               (pps),
    .slice_start_valid (slice_start_valid),
    .slice_row         (slice_row),
    .slice_start_ready (slice_start_ready),
    .slice_cycles_max  (slice_cycles_max),
    .compression_en    (compression_en),
    .display_on        (display_on),
    .sleep_out         (sleep_out),
    .te_on             (te_on),
    .te_mode           (te_mode),
    .tear_scanline     (tear_scanline),
    .h_fp              (h_fp),
    .h_sync            (h_sync),
    .h_bp              (h_bp),
    .v_fp              (v_fp),
    .v_sync            (v_sync),
    .v_bp              (v_bp),
    .err_tgl           (err_tgl),
    .snap_req_tgl      (snap_req_tgl),
    .status_snap       (status_snap)
  );

  // DECODERS
  // With one decoder, column 1 stays idle. That build serves the trial cell
  // count only.
  for (genvar k = 0; k < NUM_DECODERS; k++) begin : u_dec
    dsc_dec #(.COLUMN(k)) u_decoder (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .test_mode         (test_mode),
      .pps               (pps),
      .slice_start_valid (slice_start_valid[k]),
      .slice_row         (slice_row[k]),
      .slice_start_ready (slice_start_ready[k]),
      .rd_valid          (dec_rd_valid[k]),
      .rd_data           (rb_rd_data[k]),
      .rd_ready          (dec_rd_ready[k]),
      .rd_skip           (rb_rd_skip[k]),
      .rd_skip_words     (rb_rd_skip_words[k]),
      .rd_abort          (rb_rd_abort[k]),
      .rd_abort_clr      (rb_rd_abort_clr[k]),
      .grp_valid         (grp_valid[k]),
      .grp_ready         (grp_ready[k]),
      .grp_line          (grp_line[k]),
      .grp_index         (grp_index[k]),
      .grp_rgb           (grp_rgb[k]),
      .grp_ycc           (grp_ycc[k]),
      .grp_first         (grp_first[k]),
      .lb_written        (lb_written[k]),
      .pl_req_valid      (pl_req_valid[k]),
      .pl_req_ready      (pl_req_ready[k]),
      .pl_req_group      (pl_req_group[k]),
      .pl_req_addr       (pl_req_addr[k]),
      .pl_rsp_valid      (pl_rsp_valid[k]),
      .pl_rsp_data       (pl_rsp_data[k]),
      .busy              (dec_busy[k]),
      .slice_cycles_max  (slice_cycles_max[k]),
      .clear             (clear),
      .hold              (hold)
    );
  end

  if (NUM_DECODERS == 1) begin : g_decoder_1_idle
    assign slice_start_ready[1] = 1'b0;
    assign dec_rd_ready[1]      = 1'b0;
    assign rb_rd_abort_clr[1]   = 1'b0;
    assign rb_rd_skip[1]        = 1'b0;
    assign rb_rd_skip_words[1]  = '0;
    assign grp_valid[1]         = 1'b0;
    assign grp_line[1]          = '0;
    assign grp_index[1]         = '0;
    assign grp_rgb[1]           = '0;
    assign grp_ycc[1]           = '0;
    assign grp_first[1]         = 1'b0;
    assign pl_req_valid[1]      = 1'b0;
    assign pl_req_group[1]      = '0;
    assign pl_req_addr[1]       = '0;
    assign dec_busy[1]          = 1'b0;
    assign slice_cycles_max[1]  = '0;
  end

  // RATE BUFFERS
  // Word transfers to the decoders stop under hold, so each rate buffer stops
  // reading its memory once its skid buffer is full, long before MBIST moves
  // BIST_EN.
  assign dec_rd_valid = rb_rd_valid & ~{2{hold}};
  assign rb_rd_ready  = dec_rd_ready & ~{2{hold}};

  logic [1:0]       rb_bist_en;
  logic [1:0]       rb_bist_men;
  logic [1:0]       rb_bist_wen;
  logic [1:0]       rb_bist_ren;
  logic [1:0][7:0]  rb_bist_addr;
  logic [1:0][31:0] rb_bist_din;
  logic [1:0][31:0] rb_bist_dout;

  mbist_collar #(.ADDR_WIDTH(8), .DATA_WIDTH(32)) u_rb_collar [1:0] (
    .clk         (mbist_clk),
    .rst_n       (core_rst_n),
    .select      (collar_select[10:9]),
    .clear_fail  (collar_clear),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr[7:0]),
    .cmd_invert  (cmd_invert),
    .cmd_checker (cmd_checker),
    .bist_en     (rb_bist_en),
    .bist_men    (rb_bist_men),
    .bist_wen    (rb_bist_wen),
    .bist_ren    (rb_bist_ren),
    .bist_addr   (rb_bist_addr),
    .bist_din    (rb_bist_din),
    .bist_dout   (rb_bist_dout),
    .fail        (collar_fail[10:9])
  );

  ratebuf u_ratebuf [1:0] (
    .byte_clk      (byte_clk),
    .byte_rst_n    (byte_rst_n),
    .byte_clear    (wr_clear),
    .wr_en         (rb_wr_en),
    .wr_data       (rb_wr_data),
    .commit        (rb_commit),
    .rollback      (rb_rollback),
    .abort         (rb_abort),
    .wr_full       (rb_full),
    .wr_marks_full (rb_marks_full),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (clear),
    .rd_valid      (rb_rd_valid),
    .rd_data       (rb_rd_data),
    .rd_ready      (rb_rd_ready),
    .rd_skip       (rb_rd_skip),
    .rd_skip_words (rb_rd_skip_words),
    .rd_abort      (rb_rd_abort),
    .rd_abort_clr  (rb_rd_abort_clr),
    .test_mode     (test_mode),
    .bist_en       (rb_bist_en),
    .bist_wr_en    (rb_bist_men & rb_bist_wen),
    .bist_wr_addr  (rb_bist_addr),
    .bist_wr_data  (rb_bist_din),
    .bist_rd_en    (rb_bist_men & rb_bist_ren),
    .bist_rd_addr  (rb_bist_addr),
    .bist_dout_b   (rb_bist_dout)
  );

  // MERGERS
  for (genvar k = 0; k < NUM_DECODERS; k++) begin : u_merge
    merger #(.COLUMN(k)) u_merger (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .clear      (clear),
      .hold       (hold),
      .test_mode  (test_mode),
      .grp_valid  (grp_valid[k]),
      .grp_ready  (grp_ready[k]),
      .grp_line   (grp_line[k]),
      .grp_index  (grp_index[k]),
      .grp_rgb    (grp_rgb[k]),
      .grp_ycc    (grp_ycc[k]),
      .grp_first  (grp_first[k]),
      .lb_written (lb_written[k]),
      .wr_valid   (mg_wr_valid[k]),
      .wr_addr    (mg_wr_addr[k]),
      .wr_data    (mg_wr_data[k]),
      .wr_ready   (mg_wr_ready[k])
    );
  end

  if (NUM_DECODERS == 1) begin : g_merge_1_idle
    assign grp_ready[1]   = 1'b0;
    assign lb_written[1]  = '0;
    assign mg_wr_valid[1] = '0;
    assign mg_wr_addr[1]  = '0;
    assign mg_wr_data[1]  = '0;
  end

  // GRAM GROUPS
  for (genvar g = 0; g < 3; g++) begin : u_gram_g
    logic         bank_men;
    logic         bank_wen;
    logic         bank_ren;
    logic [10:0]  bank_addr;
    logic [191:0] bank_din;
    logic [191:0] bank_dout;
    logic [1:0]   arb_pl_req_valid;
    logic [1:0]   arb_wr_valid;
    logic [1:0]   arb_wr_ready;

    logic [2:0]         bist_en;
    logic [2:0]         bist_men;
    logic [2:0]         bist_wen;
    logic [2:0]         bist_ren;
    logic [2:0][10:0]   bist_addr;
    logic [2:0][63:0]   bist_din;

    for (genvar k = 0; k < 2; k++) begin : g_column
      assign arb_pl_req_valid[k]  = pl_req_valid[k] && (pl_req_group[k] == 2'(g));
      assign arb_wr_valid[k]      = mg_wr_valid[k][g];
      assign mg_wr_ready[k][g]    = arb_wr_ready[k];
    end

    gram_arb u_arb (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .clear        (clear),
      .hold         (hold),
      .idle         (arb_idle[g]),
      .so_req_valid (so_req_valid[g]),
      .so_req_addr  (so_req_addr),
      .so_req_ready (so_req_ready[g]),
      .so_rsp_valid (so_rsp_valid[g]),
      .pl_req_valid (arb_pl_req_valid),
      .pl_req_addr  (pl_req_addr),
      .pl_req_ready (arb_pl_req_ready[g]),
      .pl_rsp_valid (arb_pl_rsp_valid[g]),
      .wr_valid     (arb_wr_valid),
      .wr_addr      (mg_wr_addr),
      .wr_data      (mg_wr_data),
      .wr_ready     (arb_wr_ready),
      .rsp_data     (arb_rsp_data[g]),
      .bank_men     (bank_men),
      .bank_wen     (bank_wen),
      .bank_ren     (bank_ren),
      .bank_addr    (bank_addr),
      .bank_din     (bank_din),
      .bank_dout    (bank_dout)
    );

    mbist_collar #(.ADDR_WIDTH(11), .DATA_WIDTH(64)) u_collar_c [2:0] (
      .clk         (mbist_clk),
      .rst_n       (core_rst_n),
      .select      (collar_select[3 * g +: 3]),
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
      .bist_dout   (bank_dout),
      .fail        (collar_fail[3 * g +: 3])
    );

    sram_gram u_bank_c [2:0] (
      .clk       (core_clk),
      .test_mode (test_mode),
      .men       (bank_men),
      .wen       (bank_wen),
      .ren       (bank_ren),
      .addr      (bank_addr),
      .din       (bank_din),
      .dout      (bank_dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // PREVIOUS-LINE RETURNS
  // Every arbiter has the same read latency and a decoder asks one group per
  // cycle, so at most one group answers a decoder in a cycle.
  for (genvar k = 0; k < 2; k++) begin : g_return
    always_comb begin
      case (pl_req_group[k])
        2'd0:    pl_req_ready[k] = arb_pl_req_ready[0][k];
        2'd1:    pl_req_ready[k] = arb_pl_req_ready[1][k];
        2'd2:    pl_req_ready[k] = arb_pl_req_ready[2][k];
        default: pl_req_ready[k] = 1'b0;
      endcase
    end

    assign pl_rsp_valid[k] = arb_pl_rsp_valid[0][k] | arb_pl_rsp_valid[1][k] | arb_pl_rsp_valid[2][k];
    assign pl_rsp_data[k]  = ({192{arb_pl_rsp_valid[0][k]}} & arb_rsp_data[0]) |
                             ({192{arb_pl_rsp_valid[1][k]}} & arb_rsp_data[1]) |
                             ({192{arb_pl_rsp_valid[2][k]}} & arb_rsp_data[2]);
  end

  assign so_rsp_data = arb_rsp_data;

  // SCAN-OUT
  scanout u_scanout (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (clear),
    .hold          (hold),
    .test_mode     (test_mode),
    .idle          (scanout_idle),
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

  // SCAN PORTS
  assign scan_out = '0;

endmodule
