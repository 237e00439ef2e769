// Packs decoded pixel groups into GRAM rows and queues their writes.
module merger #(
  parameter int COLUMN = 0,
  parameter int ROWS   = 2      // queued rows, a power of two from 2
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              clear,
  input  logic              hold,
  input  logic              test_mode,

  // groups from the decoder
  input  logic              grp_valid,
  output logic              grp_ready,
  input  logic [7:0]        grp_line,
  input  logic [5:0]        grp_index,
  input  logic [71:0]       grp_rgb,    // pixel = {R, G, B}
  input  logic [71:0]       grp_ycc,    // pixel = {Cg, Co, Y}
  input  logic              grp_first,
  output logic [7:0]        lb_written,

  // row writes to the three groups
  output logic [2:0]        wr_valid,
  output logic [10:0]       wr_addr,
  output logic [191:0]      wr_data,
  input  logic [2:0]        wr_ready
);

  localparam int PTR_WIDTH = $clog2(ROWS);

  logic take;
  assign take = grp_valid && grp_ready;

  // ROW POSITION

  // Group i covers pixels 3i to 3i+2 of the slice line. A row closes when a
  // group starts at slot 5, 6 or 7 of it, and the 0, 1 or 2 pixels past
  // slot 7 open the next row.
  logic [6:0] first_pixel;
  logic [2:0] slot;
  logic [3:0] row;
  logic       row_done;
  logic [1:0] spill;

  assign first_pixel = 7'(grp_index) + 7'({grp_index, 1'b0});
  assign slot        = first_pixel[2:0];
  assign row         = first_pixel[6:3];
  assign row_done    = slot >= 3'd5;
  assign spill       = 2'(slot - 3'd5);

  // PIXEL HISTORY

  // Each pixel is held as R, G, B, Y, Co, Cg from the low byte up, so that
  // byte c of each half is component c of its row word.
  logic [2:0][47:0] new_pixel;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      new_pixel[p] = {grp_ycc[24*p+16 +: 8], grp_ycc[24*p+8 +: 8], grp_ycc[24*p +: 8],
                      grp_rgb[24*p +: 8], grp_rgb[24*p+8 +: 8], grp_rgb[24*p+16 +: 8]};
    end
  end

  // The last seven pixels shift along three at a time, so the register only
  // needs a clock and no input selection.
  logic history_clk;
  logic [6:0][47:0] history_q;    // [6] is the latest
  logic [9:0][47:0] pixel_run;

  assign pixel_run = {new_pixel, history_q};

  clock_gate u_history_gate (
    .clk     (core_clk),
    .enable  (take),
    .test_en (test_mode),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_q <= pixel_run[9:3];
  end

  // ROW WORDS

  // The closing row ends spill pixels before the newest one.
  logic [7:0][47:0] row_pixel;
  logic [191:0]     row_rgb_word;
  logic [191:0]     row_ycc_word;

  always_comb begin
    case (spill)
      2'd0:    row_pixel = pixel_run[9:2];
      2'd1:    row_pixel = pixel_run[8:1];
      default: row_pixel = pixel_run[7:0];
    endcase
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 8; i++) begin
        row_rgb_word[64*c+8*i +: 8] = row_pixel[i][8*c +: 8];
        row_ycc_word[64*c+8*i +: 8] = row_pixel[i][24+8*c +: 8];
      end
    end
  end

  // ADDRESSES

  // Display row 15*COLUMN + j sits in group j mod 3 because 15 is a multiple
  // of three. Line-store row j goes one group further on.
  logic [2:0]  row_third;
  logic [1:0]  rgb_group;
  logic [1:0]  store_group;
  logic [10:0] line_base;
  logic [10:0] rgb_addr;
  logic [10:0] store_addr;

  always_comb begin
    case (row)
      4'd0, 4'd1, 4'd2:    row_third = 3'd0;
      4'd3, 4'd4, 4'd5:    row_third = 3'd1;
      4'd6, 4'd7, 4'd8:    row_third = 3'd2;
      4'd9, 4'd10, 4'd11:  row_third = 3'd3;
      default:             row_third = 3'd4;
    endcase
    case (row)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12:  rgb_group = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: rgb_group = 2'd1;
      default:                        rgb_group = 2'd2;
    endcase
    store_group = (rgb_group == 2'd2) ? 2'd0 : rgb_group + 2'd1;
  end

  assign line_base  = {grp_line, 3'b000} + {2'b00, grp_line, 1'b0};
  assign rgb_addr   = line_base + 11'(5 * COLUMN) + 11'(row_third);
  assign store_addr = 11'(1920 + 10 * COLUMN) + (grp_line[0] ? 11'd5 : 11'd0) + 11'(row_third);

  // SLICE EPOCH

  // Writes of the previous slice may still be queued when a slice starts.
  // Each row carries the epoch of its slice, and only line-store writes of
  // the current epoch count towards lb_written.
  logic       epoch_q;
  logic       push_epoch;
  logic [7:0] written_q;

  assign push_epoch = grp_first ? !epoch_q : epoch_q;

  // ROW QUEUE

  logic                 push;
  logic                 pop;
  logic                 pop_row;
  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH:0]   count_q;
  logic [PTR_WIDTH:0]   count_next;
  logic                 ready_q;
  logic [5:0]           expect_index_q;
  logic [5:0]           expect_index;
  logic                 expect_row_done;
  logic                 half_q;       // head row: 0 line store next, 1 RGB next

  localparam int ENTRY_WIDTH = 2 * 192 + 2 * 11 + 2 * 2 + 1;

  logic [ENTRY_WIDTH-1:0]           entry_in;
  logic [ROWS-1:0][ENTRY_WIDTH-1:0] queue;
  logic [ENTRY_WIDTH-1:0]           head;

  assign push    = take && row_done;
  assign pop     = |(wr_valid & wr_ready);
  assign pop_row = pop && half_q;

  assign entry_in = {push_epoch, store_group, rgb_group, store_addr, rgb_addr, row_ycc_word, row_rgb_word};

  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk     (core_clk),
      .enable  (push && write_ptr_q == PTR_WIDTH'(e)),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_in;
    end

    assign queue[e] = entry_q;
  end

  assign head = queue[read_ptr_q];

  logic [191:0] head_rgb;
  logic [191:0] head_ycc;
  logic [10:0]  head_rgb_addr;
  logic [10:0]  head_store_addr;
  logic [1:0]   head_rgb_group;
  logic [1:0]   head_store_group;
  logic         head_epoch;

  assign {head_epoch, head_store_group, head_rgb_group, head_store_addr, head_rgb_addr, head_ycc, head_rgb} = head;

  assign count_next = count_q + (push ? (PTR_WIDTH+1)'(1) : '0) - (pop_row ? (PTR_WIDTH+1)'(1) : '0);

  // grp_ready is a register, so it is computed for the group expected next.
  // A full queue still takes a group that closes no row. Groups of a line
  // come in index order and a slice or an abandoned line restarts at index
  // 0, which closes no row, so a wrong guess can only cost a cycle.
  assign expect_index    = !take ? expect_index_q : (grp_index == 6'd39) ? 6'd0 : grp_index + 6'd1;
  assign expect_row_done = (expect_index[2:0] == 3'd2) || (expect_index[2:0] == 3'd5) || (expect_index[2:0] == 3'd7);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      ready_q     <= 1'b0;
      half_q      <= 1'b0;
      epoch_q     <= 1'b0;
      written_q   <= 8'd0;
      expect_index_q <= 6'd0;
    end else if (clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      ready_q     <= 1'b0;
      half_q      <= 1'b0;
      expect_index_q <= 6'd0;
      epoch_q     <= 1'b0;
      written_q   <= 8'd0;
    end else begin
      if (push) begin
        write_ptr_q <= PTR_WIDTH'(write_ptr_q + 1'b1);
      end
      if (pop) begin
        half_q <= !half_q;
      end
      if (pop_row) begin
        read_ptr_q <= PTR_WIDTH'(read_ptr_q + 1'b1);
      end
      count_q        <= count_next;
      ready_q        <= (count_next < (PTR_WIDTH+1)'(ROWS)) || !expect_row_done;
      expect_index_q <= expect_index;

      if (take && grp_first) begin
        epoch_q   <= !epoch_q;
        written_q <= 8'd0;
      end else if (pop && !half_q && head_epoch == epoch_q) begin
        written_q <= written_q + 8'd1;
      end
    end
  end

  assign grp_ready  = ready_q && !hold;

  /* verilator lint_off SYNCASYNCNET */
  no_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(push && count_q == (PTR_WIDTH+1)'(ROWS) && !pop_row));
  /* verilator lint_on SYNCASYNCNET */
  assign lb_written = written_q;

  // WRITE PORT

  // Line-store write first: the decoder waits for it, nobody waits for RGB.
  logic       head_valid;
  logic [1:0] head_group;

  assign head_valid = (count_q != '0) && !hold;
  assign head_group = half_q ? head_rgb_group : head_store_group;

  always_comb begin
    case (head_group)
      2'd0:    wr_valid = {2'b00, head_valid};
      2'd1:    wr_valid = {1'b0, head_valid, 1'b0};
      default: wr_valid = {head_valid, 2'b00};
    endcase
  end

  assign wr_addr = half_q ? head_rgb_addr : head_store_addr;
  assign wr_data = half_q ? head_rgb : head_ycc;

endmodule
