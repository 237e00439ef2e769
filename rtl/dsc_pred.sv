// Prediction stages: residuals, blended previous line, block and history sources ahead of the loop.
module dsc_pred (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         adv1,             // the first stage takes a group
  input  logic         adv2,             // the second stage takes a group
  input  logic         bp_enable,

  // group entering the first stage, as parsed
  input  logic [5:0]   gx,
  input  logic         line_first,       // gx is the first group of the line
  input  logic         line_last,        // gx is the last group of the line
  input  logic [3:0]   vy,
  input  logic [3:0]   qp,
  input  logic [2:0][29:0] field,
  input  logic [2:0][3:0]  size,
  input  logic [2:0]       mid,
  input  logic             ich,
  input  logic [2:0][4:0]  idx,

  // previous line around the group, pixel {Cg, Co, Y} at line-buffer depth
  input  logic [6:0][23:0] win,
  // block prediction vector of the block in the first stage, 0 for MMAP
  input  logic [3:0]   bp_vector,
  output logic [5:0]   bp_block,

  // earlier groups, pixel {Cg, Co, Y} at full depth: two, three and four groups
  // before the group in the second stage
  input  logic [2:0][25:0] back2,
  input  logic [2:0][25:0] back3,
  input  logic [25:0]      back4_last,

  // to the reconstruction stage, [component][pixel]
  output logic [2:0][2:0]        r_kneg,
  output logic [2:0][2:0]        r_kpos,
  output logic [2:0][2:0][11:0]  r_t1,
  output logic [2:0][2:0][11:0]  r_t2,
  output logic [2:0][2:0][9:0]   r_lo,
  output logic [2:0][2:0][9:0]   r_hi,
  output logic [2:0][2:0][11:0]  r_kd,
  output logic [2:0][2:0][11:0]  r_dq,
  output logic [2:0][2:0][9:0]   r_rlo,
  output logic [2:0][2:0][9:0]   r_rhi,
  output logic                   r_line_start,
  output logic [2:0]             r_mid,
  output logic [2:0][2:0][9:0]   r_mbase,
  output logic [2:0][2:0][1:0]   r_mclip,    // base below 0, above the top
  output logic [2:0][9:0]        r_mask,
  output logic                   r_bp,
  output logic [2:0][1:0]        r_bp_sel,   // 0..2 previous group pixel, 3 precomputed
  output logic [2:0][25:0]       r_bp_pre,
  output logic                   r_first_line,
  output logic                   r_ich,
  output logic [2:0][4:0]        r_ich_idx,
  output logic [2:0][25:0]       r_ich_above,
  output logic                   r_upd       // move the previous group into the history
);

  function automatic logic [3:0] qlevel_luma(input logic [3:0] q);
    case (q)
      4'd0, 4'd1, 4'd2:    qlevel_luma = 4'd0;
      4'd3, 4'd4:          qlevel_luma = 4'd1;
      4'd5, 4'd6:          qlevel_luma = 4'd2;
      4'd7, 4'd8:          qlevel_luma = 4'd3;
      4'd9, 4'd10:         qlevel_luma = 4'd4;
      4'd11, 4'd12, 4'd13: qlevel_luma = 4'd5;
      4'd14:               qlevel_luma = 4'd6;
      default:             qlevel_luma = 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] qlevel_chroma(input logic [3:0] q);
    case (q)
      4'd0:         qlevel_chroma = 4'd0;
      4'd1:         qlevel_chroma = 4'd1;
      4'd2, 4'd3:   qlevel_chroma = 4'd2;
      4'd4, 4'd5:   qlevel_chroma = 4'd3;
      4'd6, 4'd7:   qlevel_chroma = 4'd4;
      4'd8, 4'd9:   qlevel_chroma = 4'd5;
      4'd10, 4'd11: qlevel_chroma = 4'd6;
      4'd12:        qlevel_chroma = 4'd7;
      default:      qlevel_chroma = 4'd8;
    endcase
  endfunction

  // component c of a line-buffer pixel at full depth
  function automatic logic [9:0] lb_value(input logic [23:0] p, input int c);
    if (c == 0)
      lb_value = {2'b00, p[7:0]};
    else if (c == 1)
      lb_value = {1'b0, p[15:8], 1'b0};
    else
      lb_value = {1'b0, p[23:16], 1'b0};
  endfunction

  function automatic logic [9:0] blend(input logic [9:0] x, input logic [9:0] f, input logic [3:0] ql);
    logic signed [11:0] diff;
    logic signed [11:0] half;
    half = (ql == 4'd0) ? 12'sd0 : 12'sd1 <<< (ql - 4'd1);
    diff = $signed({2'b00, f}) - $signed({2'b00, x});
    if (diff > half)
      diff = half;
    if (diff < -half)
      diff = -half;
    blend = 10'($signed({2'b00, x}) + diff);
  endfunction

  function automatic logic [9:0] filt(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    filt = 10'((12'(a) + {1'b0, b, 1'b0} + 12'(c) + 12'd2) >> 2);
  endfunction

  // RESIDUALS
  logic [3:0]             ql_y;
  logic [3:0]             ql_c;
  logic [2:0][3:0]        ql;
  logic [2:0][2:0][10:0]  dq;

  assign ql_y  = qlevel_luma(qp);
  assign ql_c  = qlevel_chroma(qp);
  assign ql[0] = ql_y;
  assign ql[1] = ql_c;
  assign ql[2] = ql_c;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 3; j++) begin
        // verilator lint_off UNUSEDSIGNAL
        logic [29:0]        part;     // only the top field is read
        // verilator lint_on UNUSEDSIGNAL
        logic signed [9:0]  top;
        logic signed [9:0]  r;
        part = field[c] << (j * int'(size[c]));
        top  = $signed(part[29:20]);
        r    = (size[c] == 4'd0) ? 10'sd0 : (top >>> (4'd10 - size[c]));
        dq[c][j] = 11'(r) <<< ql[c];
      end
    end
  end

  // BLENDED PREVIOUS LINE
  logic [2:0][9:0] bb;
  logic [2:0][9:0] bc;
  logic [2:0][9:0] bd;
  logic [2:0][9:0] be;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [9:0] pc2;
      logic [9:0] pc;
      logic [9:0] pb;
      logic [9:0] pd;
      logic [9:0] pe;
      logic [9:0] pe1;
      logic [9:0] midv;
      if (line_first) begin
        pc2 = lb_value(win[0], c);
        pc  = lb_value(win[0], c);
        pb  = lb_value(win[0], c);
        pd  = lb_value(win[1], c);
        pe  = lb_value(win[2], c);
        pe1 = lb_value(win[3], c);
      end else if (line_last) begin
        pc2 = lb_value(win[2], c);
        pc  = lb_value(win[3], c);
        pb  = lb_value(win[4], c);
        pd  = lb_value(win[5], c);
        pe  = lb_value(win[6], c);
        pe1 = lb_value(win[6], c);
      end else begin
        pc2 = lb_value(win[0], c);
        pc  = lb_value(win[1], c);
        pb  = lb_value(win[2], c);
        pd  = lb_value(win[3], c);
        pe  = lb_value(win[4], c);
        pe1 = lb_value(win[5], c);
      end
      midv  = (c == 0) ? 10'd128 : 10'd256;
      bb[c] = blend(pb, filt(pc, pb, pd), ql[c]);
      bd[c] = blend(pd, filt(pb, pd, pe), ql[c]);
      be[c] = blend(pe, filt(pd, pe, pe1), ql[c]);
      // the pixel above-left of a line start takes the left value, the midpoint
      bc[c] = line_first ? midv : blend(pc, filt(pc2, pc, pb), ql[c]);
    end
  end

  // PIXELS ABOVE FOR ICH
  logic [2:0][25:0] above;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      above[j] = {win[0][23:16], 1'b0, win[0][15:8], 1'b0, win[0][7:0]};
      for (int a = 1; a < 7; a++) begin
        if (32'(idx[j]) == 25 + a)
          above[j] = {win[a][23:16], 1'b0, win[a][15:8], 1'b0, win[a][7:0]};
      end
    end
  end

  // FIRST STAGE REGISTERS
  logic [2:0][2:0][10:0] s1_dq;
  logic [2:0][3:0]       s1_ql;
  logic [2:0][9:0]       s1_bb;
  logic [2:0][9:0]       s1_bc;
  logic [2:0][9:0]       s1_bd;
  logic [2:0][9:0]       s1_be;
  logic [2:0]            s1_mid;
  logic                  s1_ich;
  logic [2:0][4:0]       s1_idx;
  logic [2:0][25:0]      s1_above;
  logic                  s1_first_line;
  logic                  s1_line_start;
  logic [3:0]            s1_vector;

  assign bp_block = gx;

  logic clk_s1;

  clock_gate u_cg_s1 (
    .clk     (clk),
    .enable  (adv1),
    .test_en (test_mode),
    .gclk    (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_dq         <= dq;
    s1_ql         <= ql;
    s1_bb         <= bb;
    s1_bc         <= bc;
    s1_bd         <= bd;
    s1_be         <= be;
    s1_mid        <= mid;
    s1_ich        <= ich;
    s1_idx        <= idx;
    s1_above      <= above;
    s1_first_line <= vy == 4'd0;
    s1_line_start <= line_first;
    s1_vector     <= (bp_enable && (vy != 4'd0)) ? bp_vector : 4'd0;
  end

  // SECOND STAGE: PREDICTOR CONSTANTS
  logic [2:0][2:0]        kneg;
  logic [2:0][2:0]        kpos;
  logic [2:0][2:0][11:0]  t1;
  logic [2:0][2:0][11:0]  t2;
  logic [2:0][2:0][9:0]   lo;
  logic [2:0][2:0][9:0]   hi;
  logic [2:0][2:0][11:0]  kd;
  logic [2:0][2:0][11:0]  dqx;
  logic [2:0][2:0][9:0]   rlo;
  logic [2:0][2:0][9:0]   rhi;
  logic [2:0][2:0][9:0]   mbase;
  logic [2:0][2:0][1:0]   mclip;
  logic [2:0][9:0]        mask;

  function automatic logic [9:0] clamp_top(input logic signed [12:0] v, input logic [9:0] top);
    if (v < 0)
      clamp_top = 10'd0;
    else if (v > $signed({3'b000, top}))
      clamp_top = top;
    else
      clamp_top = v[9:0];
  endfunction

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [9:0]         top;
      logic [9:0]         midv;
      logic signed [12:0] dq0;
      logic signed [12:0] dq1;
      logic signed [12:0] bbs;
      logic signed [12:0] bcs;
      logic signed [12:0] bds;
      logic signed [12:0] bes;
      top  = (c == 0) ? 10'd255 : 10'd511;
      midv = (c == 0) ? 10'd128 : 10'd256;
      mask[c] = 10'((11'd1 << s1_ql[c]) - 11'd1);
      dq0  = 13'($signed(s1_dq[c][0]));
      dq1  = 13'($signed(s1_dq[c][1]));
      bbs  = $signed({3'b000, s1_bb[c]});
      bcs  = $signed({3'b000, s1_bc[c]});
      bds  = $signed({3'b000, s1_bd[c]});
      bes  = $signed({3'b000, s1_be[c]});
      for (int j = 0; j < 3; j++) begin
        logic signed [12:0] k;
        logic signed [12:0] dqj;
        logic signed [12:0] los;
        logic signed [12:0] his;
        logic signed [12:0] base;
        dqj = 13'($signed(s1_dq[c][j]));
        if (s1_first_line) begin
          // first line: the left pixel plus the earlier residuals, clamped to the range
          k   = (j == 0) ? 13'sd0 : (j == 1) ? dq0 : dq0 + dq1;
          los = 13'sd0;
          his = $signed({3'b000, top});
        end else if (j == 0) begin
          k   = bbs - bcs;
          los = bbs;
          his = bbs;
        end else if (j == 1) begin
          k   = bds - bcs + dq0;
          los = (bbs < bds) ? bbs : bds;
          his = (bbs > bds) ? bbs : bds;
        end else begin
          k   = bes - bcs + dq0 + dq1;
          los = (bbs < bds) ? bbs : bds;
          los = (los < bes) ? los : bes;
          his = (bbs > bds) ? bbs : bds;
          his = (his > bes) ? his : bes;
        end
        kneg[c][j] = k < 0;
        kpos[c][j] = k > 0;
        t1[c][j]   = 12'(los - k);
        t2[c][j]   = 12'(his - k);
        lo[c][j]   = los[9:0];
        hi[c][j]   = his[9:0];
        kd[c][j]   = 12'(k + dqj);
        dqx[c][j]  = 12'(dqj);
        rlo[c][j]  = clamp_top(los + dqj, top);
        rhi[c][j]  = clamp_top(his + dqj, top);
        base       = $signed({3'b000, midv}) + dqj;
        mbase[c][j] = base[9:0];
        mclip[c][j] = {base > $signed({3'b000, top}), base < 0};
      end
    end
  end

  // BLOCK PREDICTION SOURCES
  // Index 3 never occurs and takes pixel 2, so that no read passes the end.
  function automatic logic [25:0] pick3(input logic [2:0][25:0] pixels, input logic [1:0] index);
    case (index)
      2'd0:    pick3 = pixels[0];
      2'd1:    pick3 = pixels[1];
      default: pick3 = pixels[2];
    endcase
  endfunction

  logic              bp_on;
  logic [2:0][1:0]   bp_sel;
  logic [2:0][25:0]  bp_pre;

  always_comb begin
    bp_on = s1_vector != 4'd0;
    for (int j = 0; j < 3; j++) begin
      int back;
      back = j - int'(s1_vector);
      bp_sel[j] = 2'd3;
      bp_pre[j] = back2[0];
      if (back >= -3) begin
        bp_sel[j] = 2'(back + 3);
      end else if (back >= -6) begin
        bp_pre[j] = pick3(back2, 2'(back + 6));
      end else if (back >= -9) begin
        bp_pre[j] = pick3(back3, 2'(back + 9));
      end else begin
        bp_pre[j] = back4_last;
      end
    end
  end

  // SECOND STAGE REGISTERS
  logic clk_s2;

  clock_gate u_cg_s2 (
    .clk     (clk),
    .enable  (adv2),
    .test_en (test_mode),
    .gclk    (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    r_kneg       <= kneg;
    r_kpos       <= kpos;
    r_t1         <= t1;
    r_t2         <= t2;
    r_lo         <= lo;
    r_hi         <= hi;
    r_kd         <= kd;
    r_dq         <= dqx;
    r_rlo        <= rlo;
    r_rhi        <= rhi;
    r_line_start <= s1_line_start;
    r_mid        <= s1_mid;
    r_mbase      <= mbase;
    r_mclip      <= mclip;
    r_mask       <= mask;
    r_bp         <= bp_on;
    r_bp_sel     <= bp_sel;
    r_bp_pre     <= bp_pre;
    r_first_line <= s1_first_line;
    r_ich        <= s1_ich;
    r_ich_idx    <= s1_idx;
    r_ich_above  <= s1_above;
    r_upd        <= !s1_line_start;
  end

endmodule
