// Reconstruction loop and indexed color history, one group per cycle.
module dsc_recon (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         start,
  input  logic         adv,

  input  logic [2:0][2:0]        r_kneg,
  input  logic [2:0][2:0]        r_kpos,
  input  logic [2:0][2:0][11:0]  r_t1,
  input  logic [2:0][2:0][11:0]  r_t2,
  input  logic [2:0][2:0][9:0]   r_lo,
  input  logic [2:0][2:0][9:0]   r_hi,
  input  logic [2:0][2:0][11:0]  r_kd,
  input  logic [2:0][2:0][11:0]  r_dq,
  input  logic [2:0][2:0][9:0]   r_rlo,
  input  logic [2:0][2:0][9:0]   r_rhi,
  input  logic                   r_line_start,
  input  logic [2:0]             r_mid,
  input  logic [2:0][2:0][9:0]   r_mbase,
  input  logic [2:0][2:0][1:0]   r_mclip,
  input  logic [2:0][9:0]        r_mask,
  input  logic                   r_bp,
  input  logic [2:0][1:0]        r_bp_sel,
  input  logic [2:0][25:0]       r_bp_pre,
  input  logic                   r_first_line,
  input  logic                   r_ich,
  input  logic [2:0][4:0]        r_ich_idx,
  input  logic [2:0][25:0]       r_ich_above,
  input  logic                   r_upd,

  // reconstructed groups, pixel {Cg, Co, Y}: this one, the one before and the
  // last pixel of the one before that
  output logic [2:0][25:0]      rec,
  output logic [2:0][25:0]      back1,
  output logic [25:0]           back2_last
);

  function automatic logic [9:0] comp(input logic [25:0] p, input int c);
    if (c == 0)
      comp = {2'b00, p[7:0]};
    else if (c == 1)
      comp = {1'b0, p[16:8]};
    else
      comp = {1'b0, p[25:17]};
  endfunction

  function automatic logic [9:0] clamp_top(input logic signed [12:0] v, input logic [9:0] top);
    if (v < 0)
      clamp_top = 10'd0;
    else if (v > $signed({3'b000, top}))
      clamp_top = top;
    else
      clamp_top = v[9:0];
  endfunction

  // LOOP REGISTER AND HISTORY
  logic [2:0][25:0]  rec_q;
  logic [2:0][25:0]  h1_q;
  logic [25:0]       h2_q;
  logic [31:0][25:0] hist_q;

  assign rec        = rec_q;
  assign back1      = h1_q;
  assign back2_last = h2_q;

  // HISTORY UPDATE
  // The previous group's pixels enter the history at the start of this group, one after
  // the other. A pixel of an ICH-coded group takes out the first valid entry equal to it.
  // Any other pixel, and one with no equal entry, takes the next free entry, or the last
  // searched entry once the history is full. Each step is kept as a mask of the positions
  // that take the entry one place up, so the value search feeds no position arithmetic.
  function automatic logic [31:0] prefix_or(input logic [31:0] v);
    logic [31:0] r;
    r = v;
    for (int s = 1; s < 32; s = s * 2)
      r = r | (r << s);
    prefix_or = r;
  endfunction

  logic [5:0]        fill_q;             // valid entries before the previous group's update
  logic              ich_last_q;         // the previous group was ICH-coded
  logic [5:0]        fill_d;
  logic [2:0][31:0]  shift;
  logic [31:0][25:0] hist_d;

  always_comb begin
    logic [5:0]        reserved;
    logic              search;
    logic [31:0]       in_range;
    logic [31:0]       valid;
    logic [2:0][31:0]  match;
    logic [2:0][31:0]  earlier;
    logic [2:0]        found;
    logic              same01;
    logic              same02;
    logic              same12;
    logic [2:0][31:0]  open;
    logic [31:0]       seen1;
    logic [31:0]       seen2_step1;
    logic [31:0]       seen2;

    reserved = r_first_line ? 6'd32 : 6'd25;
    search   = ich_last_q;
    for (int p = 0; p < 32; p++) begin
      in_range[p] = 6'(p) < reserved;
      valid[p]    = in_range[p] && (6'(p) < fill_q);
      open[0][p]  = in_range[p] && (6'(p) <= fill_q);
    end

    // search of each pixel among the entries before the update
    for (int t = 0; t < 3; t++) begin
      for (int p = 0; p < 32; p++)
        match[t][p] = search && valid[p] && (rec_q[t] == hist_q[p]);
      earlier[t] = prefix_or(match[t]) << 1;
    end
    same01   = search && (rec_q[0] == rec_q[1]);
    same02   = search && (rec_q[0] == rec_q[2]);
    same12   = search && (rec_q[1] == rec_q[2]);
    found[0] = |match[0];
    found[1] = same01 || (|match[1]);
    found[2] = same12 || same02 || (|match[2]);

    // pixel 0
    shift[0][0] = 1'b1;
    open[1][0]  = 1'b1;
    for (int p = 1; p < 32; p++) begin
      shift[0][p] = in_range[p] && (found[0] ? !earlier[0][p] : open[0][p]);
      open[1][p]  = in_range[p] && (open[0][p] || (!found[0] && open[0][p-1]));
    end

    // pixel 1, and pixel 2 seen after pixel 0's step
    // The masks still count a match on the entry that an earlier step took out. Such an
    // entry equals that step's pixel, which same01 to same12 already cover, or it was the
    // last entry of a full history, and a match there shifts as far as a miss does.
    shift[1][0]    = 1'b1;
    open[2][0]     = 1'b1;
    seen1[0]       = 1'b0;
    seen2_step1[0] = 1'b0;
    for (int p = 1; p < 32; p++) begin
      seen1[p]       = same01 || (shift[0][p-1] ? earlier[1][p-1] : earlier[1][p]);
      seen2_step1[p] = same02 || (shift[0][p-1] ? earlier[2][p-1] : earlier[2][p]);
      shift[1][p]    = in_range[p] && (found[1] ? !seen1[p] : open[1][p]);
      open[2][p]     = in_range[p] && (open[1][p] || (!found[1] && open[1][p-1]));
    end

    // pixel 2
    shift[2][0] = 1'b1;
    seen2[0]    = 1'b0;
    for (int p = 1; p < 32; p++) begin
      seen2[p]    = same12 || (shift[1][p-1] ? seen2_step1[p-1] : seen2_step1[p]);
      shift[2][p] = in_range[p] && (found[2] ? !seen2[p] : open[2][p]);
    end

    fill_d = fill_q;
    for (int t = 0; t < 3; t++) begin
      if (!found[t] && (fill_d < reserved))
        fill_d = fill_d + 6'd1;
    end
  end

  // Each entry is traced back through the three steps to a pixel of the previous group
  // or an entry of the history as it stands before.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [5:0] kk;
      logic       done;
      logic [1:0] tok;
      kk   = 6'(k);
      done = 1'b0;
      tok  = 2'd0;
      for (int i = 2; i >= 0; i--) begin
        if (!done) begin
          if (kk == 6'd0) begin
            done = 1'b1;
            tok  = 2'(i);
          end else if (shift[i][kk[4:0]]) begin
            kk = kk - 6'd1;
          end
        end
      end
      if (!r_upd)
        hist_d[k] = hist_q[k];
      else if (done)
        hist_d[k] = rec_q[tok];
      else
        hist_d[k] = hist_q[kk[4:0]];
    end
  end

  // HISTORY LOOKUP
  logic [2:0][25:0] ich_pix;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (!r_first_line && (r_ich_idx[j] >= 5'd25))
        ich_pix[j] = r_ich_above[j];
      else
        ich_pix[j] = hist_d[r_ich_idx[j]];
    end
  end

  // RECONSTRUCTION
  // Every predictor is reduced ahead to constants, so the loop holds only the
  // comparisons of the left pixel with them and two additions per sample.

  // Index 3 never reaches this pick and takes pixel 2, so that no read passes the end.
  function automatic logic [25:0] loop_pixel(input logic [2:0][25:0] pixels, input logic [1:0] index);
    case (index)
      2'd0:    loop_pixel = pixels[0];
      2'd1:    loop_pixel = pixels[1];
      default: loop_pixel = pixels[2];
    endcase
  endfunction

  logic [2:0][25:0] rec_d;

  always_comb begin
    rec_d = '0;
    for (int c = 0; c < 3; c++) begin
      logic [9:0]         top;
      logic [9:0]         a_left;
      logic signed [12:0] a;
      top    = (c == 0) ? 10'd255 : 10'd511;
      a_left = comp(rec_q[2], c);
      if (r_line_start)
        a = (c == 0) ? 13'sd128 : 13'sd256;
      else
        a = $signed({3'b000, a_left});

      for (int j = 0; j < 3; j++) begin
        logic [9:0]         plain;
        logic [9:0]         shifted;
        logic [9:0]         block;
        logic [9:0]         mpp;
        // verilator lint_off UNUSEDSIGNAL
        logic [9:0]         value;       // never above nine bits
        // verilator lint_on UNUSEDSIGNAL
        logic signed [12:0] src;
        logic               low;
        logic               high;
        plain   = clamp_top(a + 13'($signed(r_dq[c][j])), top);
        shifted = clamp_top(a + 13'($signed(r_kd[c][j])), top);
        low     = r_kneg[c][j] && (a < 13'($signed(r_t1[c][j])));
        high    = r_kpos[c][j] && (a > 13'($signed(r_t2[c][j])));
        if (low)
          value = (a < $signed({3'b000, r_lo[c][j]})) ? plain : r_rlo[c][j];
        else if (high)
          value = (a > $signed({3'b000, r_hi[c][j]})) ? plain : r_rhi[c][j];
        else
          value = shifted;

        if (r_bp_sel[j] == 2'd3)
          src = $signed({3'b000, comp(r_bp_pre[j], c)});
        else
          src = $signed({3'b000, comp(loop_pixel(rec_q, r_bp_sel[j]), c)});
        block = clamp_top(src + 13'($signed(r_dq[c][j])), top);

        if (r_mclip[c][j][0])
          mpp = 10'd0;
        else if (r_mclip[c][j][1])
          mpp = top;
        else
          mpp = r_mbase[c][j] | (a_left & r_mask[c]);

        if (r_ich)
          value = comp(ich_pix[j], c);
        else if (r_mid[c])
          value = mpp;
        else if (r_bp)
          value = block;

        if (c == 0)
          rec_d[j][7:0] = value[7:0];
        else if (c == 1)
          rec_d[j][16:8] = value[8:0];
        else
          rec_d[j][25:17] = value[8:0];
      end
    end
  end

  // REGISTERS
  logic clk_loop;
  logic clk_hist;

  clock_gate u_cg_loop (
    .clk     (clk),
    .enable  (start || adv),
    .test_en (test_mode),
    .gclk    (clk_loop)
  );

  clock_gate u_cg_hist (
    .clk     (clk),
    .enable  (start || adv),
    .test_en (test_mode),
    .gclk    (clk_hist)
  );

  always_ff @(posedge clk_loop) begin
    if (start)
      rec_q <= '0;
    else
      rec_q <= rec_d;
  end

  // The history starts every slice at the midpoint, so a stream that names an
  // entry not yet written decodes the same whatever the slice before it left.
  always_ff @(posedge clk_hist) begin
    if (start) begin
      for (int k = 0; k < 32; k++)
        hist_q[k] <= {9'd256, 9'd256, 8'd128};
    end else begin
      h1_q   <= rec_q;
      h2_q   <= h1_q[2];
      hist_q <= hist_d;
    end
  end

  always_ff @(posedge clk_hist) begin
    if (start) begin
      fill_q     <= '0;
      ich_last_q <= 1'b0;
    end else begin
      fill_q     <= r_upd ? fill_d : 6'd0;
      ich_last_q <= r_ich;
    end
  end

endmodule
