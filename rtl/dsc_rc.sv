// Rate control, fullness offset and flatness adjustment of the quantization parameter.
module dsc_rc (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        start,
  input  logic        go,                // a group is parsed in this cycle

  // position of the group being parsed
  input  logic [5:0]  gx,
  input  logic [3:0]  vy,

  // picture parameters
  input  logic [9:0]  initial_xmit_delay,
  input  logic [15:0] initial_offset,
  input  logic [15:0] final_offset,
  input  logic [5:0]  initial_scale,
  input  logic [15:0] scale_inc_interval,
  input  logic [11:0] scale_dec_interval,
  input  logic [4:0]  first_line_bpg,
  input  logic [4:0]  second_line_bpg,
  input  logic [15:0] nfl_bpg,
  input  logic [15:0] nsl_bpg,
  input  logic [15:0] slice_bpg,
  input  logic [15:0] second_line_adj,
  input  logic [15:0] rc_model_size,
  input  logic [3:0]  rc_edge_factor,
  input  logic [4:0]  quant_incr_limit0,
  input  logic [4:0]  quant_incr_limit1,
  input  logic [3:0]  tgt_offset_hi,
  input  logic [3:0]  tgt_offset_lo,
  input  logic [13:0][7:0]  buf_thresh,
  input  logic [14:0][4:0]  range_min_qp,
  input  logic [14:0][4:0]  range_max_qp,
  input  logic [14:0][5:0]  range_bpg,

  // flatness of the group being parsed
  input  logic        orig_flat,
  input  logic        flat_type,
  input  logic        first_flat_valid,  // after the previous group

  // statistics of the previous group
  input  logic [7:0]  st_coded,
  input  logic [2:0][3:0] st_units,
  input  logic [1:0]  st_mpsel,
  input  logic        st_ich,
  input  logic [3:0]  st_pred0,
  input  logic [3:0]  st_pred1,
  input  logic [3:0]  st_pred2,

  output logic [3:0]  qp,
  output logic [3:0]  ql_y,              // quantization levels of qp
  output logic [3:0]  ql_c,
  output logic [3:0]  ql_y_last,         // and of the group before
  output logic [3:0]  ql_c_last
);

  localparam logic [5:0] LAST_GX = 6'd39;  // 40 groups a line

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

  // FULLNESS OFFSET STATE
  // No offset term depends on the coded bits, so these registers run one group ahead. They hold
  // the state after the group being parsed, and its scale and base term are ready a cycle before
  // its range is chosen.
  logic [9:0]         scale_q;            // at most 608: 9 at group 40, then one a group to group 639
  logic [15:0]        adjust_q;
  logic               inc_start_q;
  logic               second_done_q;
  logic               clamp_q;
  logic [10:0]        frac_q;
  logic signed [19:0] offset_q;
  logic [10:0]        pixels_q;
  logic signed [19:0] base_q;             // c_base_q of the group being parsed, before the previous group's bits
  logic [3:0]         next_vy_q;          // line of the group after the one being parsed
  logic signed [21:0] next_inc_q;         // its offset increment
  logic               xmit_wait_q;        // that group starts inside the transmission delay
  logic [1:0]         xmit_num_q;         // and has so many pixels inside it

  // values of the group parsed in the previous cycle
  logic [9:0]         c_scale_q;
  logic signed [7:0]  c_bpg_q;
  logic signed [19:0] c_base_q;           // fullness less the drained bits, plus the offset, less the model size
  logic signed [29:0] c_scaled_q;         // c_base_q times c_scale_q
  logic [3:0]         c_vy_q;
  logic               have_prev_q;

  // RATE CONTROL STATE
  logic signed [15:0] bf_q;
  logic signed [5:0]  range_bpg_q;        // parameters of the range chosen a group earlier
  logic [4:0]         range_min_q;
  logic [4:0]         range_max_q;
  logic [11:0]        edge_ref_q;         // previous group's size times the edge factor
  logic [4:0]         removed_q;          // bits the buffer model drains in the group
  logic signed [16:0] below192_q;         // fullness without this group's bits, less 192
  logic signed [16:0] below64_q;
  logic [1:0]         bsm_q;
  logic [1:0]         mpp_q;
  logic [3:0]         qp_q;
  logic [3:0]         pq_q;
  logic [3:0]         ql_y_q;
  logic [3:0]         ql_c_q;
  logic [3:0]         ql_y_last_q;
  logic [3:0]         ql_c_last_q;

  assign qp        = qp_q;
  assign ql_y      = ql_y_q;
  assign ql_c      = ql_c_q;
  assign ql_y_last = ql_y_last_q;
  assign ql_c_last = ql_c_last_q;

  // LINE INCREMENTS
  // The offset increment of a group depends only on its line class (first, second,
  // later), so the three sums are formed once at slice start.
  logic signed [21:0] inc_first_q;
  logic signed [21:0] inc_second_q;
  logic signed [21:0] inc_other_q;
  logic signed [7:0]  bpg_first_q;
  logic signed [7:0]  bpg_second_q;
  logic signed [7:0]  bpg_other_q;
  logic signed [21:0] inc_first;
  logic               load;               // slice start, the parameters are latched

  assign inc_first = -(22'(first_line_bpg) <<< 11) + 22'(nsl_bpg) + 22'(slice_bpg);

  logic clk_load;

  clock_gate u_cg_load (
    .clk     (clk),
    .enable  (load),
    .test_en (test_mode),
    .gclk    (clk_load)
  );

  always_ff @(posedge clk_load) begin
    inc_first_q  <= inc_first;
    inc_second_q <= 22'(nfl_bpg) - (22'(second_line_bpg) <<< 11) + 22'(slice_bpg);
    inc_other_q  <= 22'(nfl_bpg) + 22'(nsl_bpg) + 22'(slice_bpg);
    bpg_first_q  <= 8'(first_line_bpg) - 8'(nsl_bpg >> 11) - 8'(slice_bpg >> 11);
    bpg_second_q <= -8'(nfl_bpg >> 11) + 8'(second_line_bpg) - 8'(slice_bpg >> 11);
    bpg_other_q  <= -8'(nfl_bpg >> 11) - 8'(nsl_bpg >> 11) - 8'(slice_bpg >> 11);
  end

  // FULLNESS OFFSET OF THE NEXT GROUP
  logic [9:0]         f_scale;
  logic [15:0]        f_adjust;
  logic               f_inc_start;
  logic               f_second_done;
  logic               f_clamp;
  logic [10:0]        f_frac;
  logic signed [19:0] f_offset;
  logic signed [7:0]  f_bpg;

  always_comb begin
    logic signed [21:0] frac_sum;
    logic signed [19:0] off;

    f_scale       = scale_q;
    f_adjust      = adjust_q;
    f_inc_start   = inc_start_q;
    f_second_done = second_done_q;
    f_clamp       = clamp_q;
    off           = offset_q;

    if ((next_vy_q == 4'd0) && (scale_q > 10'd8)) begin
      f_adjust = adjust_q + 16'd1;
      if (f_adjust >= {4'd0, scale_dec_interval}) begin
        f_adjust = 16'd0;
        f_scale  = scale_q - 10'd1;
      end
    end else if (inc_start_q) begin
      f_adjust = adjust_q + 16'd1;
      if (f_adjust >= scale_inc_interval) begin
        f_adjust = 16'd0;
        f_scale  = scale_q + 10'd1;
      end
    end

    if ((next_vy_q == 4'd1) && !second_done_q) begin
      f_second_done = 1'b1;
      off           = off - 20'(second_line_adj);
    end

    if (!xmit_wait_q && (scale_inc_interval != 16'd0) && !inc_start_q && (next_vy_q != 4'd0) && (off > 0)) begin
      f_scale     = 10'd9;
      f_adjust    = 16'd0;
      f_inc_start = 1'b1;
    end

    // the pixels inside the transmission delay take whole multiples of 2^14 off
    // the increment, so they come off the integer part as multiples of 8
    frac_sum = 22'(frac_q) + next_inc_q;
    off      = off + 20'(frac_sum >>> 11) - 20'({xmit_num_q, 3'b000});
    f_frac   = frac_sum[10:0];

    if (off < $signed({4'd0, final_offset}))
      f_clamp = 1'b1;
    if (f_clamp && (off > $signed({4'd0, final_offset})))
      off = $signed({4'd0, final_offset});
    f_offset = off;
  end

  // bits drained in the group being parsed, in the group after it and in group 0
  logic [4:0] removed_next;
  logic [4:0] removed_ahead;
  logic [4:0] removed_first;

  always_comb begin
    removed_next  = 5'd0;
    removed_ahead = 5'd0;
    removed_first = 5'd0;
    for (int k = 1; k <= 3; k++) begin
      if (pixels_q + 11'(k) >= 11'(initial_xmit_delay))
        removed_next = removed_next + 5'd8;
      if (pixels_q + 11'(3 + k) >= 11'(initial_xmit_delay))
        removed_ahead = removed_ahead + 5'd8;
      if (10'(k) >= initial_xmit_delay)
        removed_first = removed_first + 5'd8;
    end
  end

  // STATE AFTER GROUP 0
  // The first-line increment is nsl_bpg + slice_bpg less a whole multiple of 2^11, so its integer
  // part needs only the top bits of that sum.
  logic [16:0]        first_sum;
  logic [1:0]         first_xmit_num;
  logic signed [19:0] first_offset;
  logic signed [19:0] first_base;

  always_comb begin
    first_sum      = 17'(nsl_bpg) + 17'(slice_bpg);
    first_xmit_num = (initial_xmit_delay > 10'd3) ? 2'd3 : initial_xmit_delay[1:0];
    first_offset   = 20'(initial_offset) + 20'(second_line_adj) - 20'(first_line_bpg) + 20'(first_sum[16:11])
                     - 20'({first_xmit_num, 3'b000});
    first_base     = first_offset - 20'(removed_first) - 20'(rc_model_size);
  end

  // target offset of the group being parsed
  always_comb begin
    if (vy == 4'd0)
      f_bpg = bpg_first_q;
    else if (vy == 4'd1)
      f_bpg = bpg_second_q;
    else
      f_bpg = bpg_other_q;
  end

  // RATE CONTROL OF THE PREVIOUS GROUP
  logic [7:0]         rcsize;

  assign rcsize = st_ich ? 8'd16 : 8'(st_units[0]) * 8'd3 + 8'(st_units[1]) * 8'd3 + 8'(st_units[2]) * 8'd3 + 8'd3;

  logic signed [15:0] bf_d;
  logic [3:0]         range_d;
  logic [3:0]         st_qp;
  logic [1:0]         bsm_d;
  logic [1:0]         mpp_d;

  always_comb begin
    logic [4:0]         removed;
    logic signed [19:0] full_off;
    logic [17:0]        coded_product;
    logic signed [30:0] model_full;
    logic               overflow;
    logic signed [9:0]  tgt;
    logic signed [9:0]  tgt_minus;
    logic signed [9:0]  tgt_plus;
    logic signed [9:0]  incr;
    logic signed [6:0]  min_qp;
    logic signed [6:0]  max_qp;
    logic signed [9:0]  st;
    logic signed [6:0]  cur;
    logic [5:0]         activity;
    logic               edge_ok;

    removed = removed_q;
    bf_d = bf_q + 16'(st_coded) - 16'(removed);

    // The scale times the base term is registered a cycle earlier, so only the small product
    // with the coded bits is left in front of the range comparisons.
    full_off      = c_base_q + $signed({12'd0, st_coded});
    coded_product = 18'(c_scale_q) * 18'(st_coded);
    model_full    = (31'(c_scaled_q) + $signed({13'd0, coded_product})) >>> 3;
    overflow      = full_off > -20'sd172;
    range_d = 4'd0;
    for (int i = 1; i <= 14; i++) begin
      if (model_full > $signed({17'd0, buf_thresh[i-1], 6'd0}) - $signed({15'd0, rc_model_size}))
        range_d = 4'(i);
    end

    tgt    = 10'sd24 + 10'(range_bpg_q) + 10'(c_bpg_q);
    if (tgt < 0)
      tgt = 10'sd0;
    min_qp = 7'(range_min_q);
    max_qp = 7'(range_max_q);
    tgt_minus = tgt - 10'(tgt_offset_lo);
    if (tgt_minus < 0)
      tgt_minus = 10'sd0;
    tgt_plus = tgt + 10'(tgt_offset_hi);
    incr = ($signed({2'b00, st_coded}) - tgt) >>> 1;

    activity = 6'(pq_q) + 6'(st_pred0) + ((st_pred1 > st_pred2) ? 6'(st_pred1) : 6'(st_pred2));
    bsm_d = bsm_q;
    mpp_d = mpp_q;
    if ((c_vy_q != 4'd0) && !first_flat_valid) begin
      if (!st_ich && (st_mpsel == 2'd3)) begin
        if (mpp_q != 2'd3)
          mpp_d = mpp_q + 2'd1;
        if (mpp_d >= 2'd2)
          bsm_d = 2'd2;
      end else if (!st_ich && (activity >= 6'd15)) begin
        bsm_d = bsm_q;
      end else if (st_ich) begin
        if (bsm_q == 2'd0)
          bsm_d = 2'd1;
      end else begin
        mpp_d = 2'd0;
        bsm_d = 2'd0;
      end
    end else begin
      bsm_d = 2'd0;
      mpp_d = 2'd0;
    end

    edge_ok = (12'(rcsize) * 12'd2) < edge_ref_q;
    cur = (7'(qp_q) > min_qp) ? 7'(qp_q) : min_qp;
    if ($signed({9'd0, st_coded}) + below192_q < 0) begin
      st = 10'(min_qp);
    end else if (bsm_d != 2'd0) begin
      if (max_qp + 7'sd1 < 7'sd15)
        max_qp = max_qp + 7'sd1;
      else
        max_qp = 7'sd15;
      st = (bsm_d == 2'd1) ? 10'(qp_q) : 10'(qp_q) + 10'sd2;
    end else if (rcsize == 8'd3) begin
      min_qp = (min_qp > 7'sd4) ? min_qp - 7'sd4 : 7'sd0;
      st = 10'(qp_q) - 10'sd1;
    end else if (10'(rcsize) < tgt_minus) begin
      st = 10'(qp_q) - 10'sd1;
    end else if (($signed({9'd0, st_coded}) + below64_q >= 0) && (10'(st_coded) > tgt_plus)) begin
      if (7'(pq_q) == cur)
        st = edge_ok ? 10'(cur) + incr : 10'(cur);
      else if (7'(pq_q) < cur)
        st = (edge_ok && (cur < 7'(quant_incr_limit0))) ? 10'(cur) + incr : 10'(cur);
      else if (cur < 7'(quant_incr_limit1))
        st = 10'(cur) + incr;
      else
        st = 10'(cur);
    end else begin
      st = 10'(qp_q);
    end
    if (st < 10'(min_qp))
      st = 10'(min_qp);
    if (st > 10'(max_qp))
      st = 10'(max_qp);
    if (overflow)
      st = 10'(range_max_qp[14]);
    st_qp = st[3:0];
  end

  // FLATNESS ADJUSTMENT OF THE GROUP BEING PARSED
  logic [3:0] st_in;
  logic [3:0] qp_d;
  logic [3:0] pq_d;

  always_comb begin
    st_in = have_prev_q ? st_qp : qp_q;
    qp_d  = st_in;
    pq_d  = qp_q;
    if (orig_flat && (5'(qp_q) < range_max_qp[14])) begin
      if (!flat_type || (qp_q < 4'd7)) begin
        qp_d = (st_in > 4'd4) ? st_in - 4'd4 : 4'd0;
        pq_d = (qp_q > 4'd4) ? qp_q - 4'd4 : 4'd0;
      end else begin
        qp_d = 4'd1;
        pq_d = 4'd1;
      end
    end
  end

  // REGISTERS
  assign load = start;

  logic signed [15:0] bf_next;
  logic signed [19:0] base_next;
  logic [10:0]        pixels_next;
  logic [10:0]        pixels_ahead;       // pixels before the group after next
  logic [3:0]         vy_ahead;           // line of the group after next
  logic [10:0]        xmit_left;
  logic [3:0]         range_sel;

  // Range tables padded to 16 entries, so that no index reads past their end.
  // Range 15 is never chosen and repeats range 14.
  logic [15:0][5:0]   bpg_table;
  logic [15:0][4:0]   min_qp_table;
  logic [15:0][4:0]   max_qp_table;

  assign bpg_table    = {range_bpg[14], range_bpg};
  assign min_qp_table = {range_min_qp[14], range_min_qp};
  assign max_qp_table = {range_max_qp[14], range_max_qp};

  always_comb begin
    bf_next      = have_prev_q ? bf_d : bf_q;
    base_next    = have_prev_q ? base_q + 20'(st_coded) - 20'(removed_q) : base_q;
    pixels_next  = pixels_q + 11'd3;
    pixels_ahead = pixels_q + 11'd6;
    vy_ahead     = (gx >= LAST_GX - 6'd1) ? vy + 4'd1 : vy;
    xmit_left    = 11'(initial_xmit_delay) - pixels_ahead;
    range_sel    = have_prev_q ? range_d : 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q       <= '0;
      adjust_q      <= '0;
      inc_start_q   <= 1'b0;
      second_done_q <= 1'b0;
      clamp_q       <= 1'b0;
      frac_q        <= '0;
      offset_q      <= '0;
      pixels_q      <= '0;
      next_vy_q     <= '0;
      next_inc_q    <= '0;
      xmit_wait_q   <= 1'b0;
      xmit_num_q    <= '0;
      base_q        <= '0;
      c_scale_q     <= '0;
      c_bpg_q       <= '0;
      c_base_q      <= '0;
      c_scaled_q    <= '0;
      c_vy_q        <= '0;
      have_prev_q   <= 1'b0;
      bf_q          <= '0;
      range_bpg_q   <= '0;
      range_min_q   <= '0;
      range_max_q   <= '0;
      edge_ref_q    <= '0;
      removed_q     <= '0;
      below192_q    <= '0;
      below64_q     <= '0;
      bsm_q         <= '0;
      mpp_q         <= '0;
      qp_q          <= '0;
      pq_q          <= '0;
      ql_y_q        <= '0;
      ql_c_q        <= '0;
      ql_y_last_q   <= '0;
      ql_c_last_q   <= '0;
    end else if (start) begin
      scale_q       <= 10'(initial_scale);
      adjust_q      <= 16'd1;
      inc_start_q   <= 1'b0;
      second_done_q <= 1'b0;
      clamp_q       <= first_offset < $signed({4'd0, final_offset});
      frac_q        <= first_sum[10:0];
      offset_q      <= first_offset;
      pixels_q      <= '0;
      next_vy_q     <= '0;
      next_inc_q    <= inc_first;
      xmit_wait_q   <= initial_xmit_delay > 10'd3;
      if (initial_xmit_delay <= 10'd3)
        xmit_num_q  <= 2'd0;
      else
        xmit_num_q  <= (initial_xmit_delay > 10'd6) ? 2'd3 : 2'(initial_xmit_delay - 10'd3);
      base_q        <= first_base;
      have_prev_q   <= 1'b0;
      bf_q          <= '0;
      range_bpg_q   <= $signed(range_bpg[0]);
      range_min_q   <= range_min_qp[0];
      range_max_q   <= range_max_qp[0];
      edge_ref_q    <= '0;
      removed_q     <= '0;
      below192_q    <= '0;
      below64_q     <= '0;
      bsm_q         <= '0;
      mpp_q         <= '0;
      qp_q          <= '0;
      pq_q          <= '0;
      ql_y_q        <= '0;
      ql_c_q        <= '0;
      ql_y_last_q   <= '0;
      ql_c_last_q   <= '0;
    end else if (go) begin
      scale_q       <= f_scale;
      adjust_q      <= f_adjust;
      inc_start_q   <= f_inc_start;
      second_done_q <= f_second_done;
      clamp_q       <= f_clamp;
      frac_q        <= f_frac;
      offset_q      <= f_offset;
      pixels_q      <= pixels_next;
      next_vy_q     <= vy_ahead;
      if (vy_ahead == 4'd0)
        next_inc_q  <= inc_first_q;
      else if (vy_ahead == 4'd1)
        next_inc_q  <= inc_second_q;
      else
        next_inc_q  <= inc_other_q;
      xmit_wait_q   <= pixels_ahead < 11'(initial_xmit_delay);
      if (pixels_ahead >= 11'(initial_xmit_delay))
        xmit_num_q  <= 2'd0;
      else
        xmit_num_q  <= (xmit_left > 11'd3) ? 2'd3 : xmit_left[1:0];
      c_scale_q     <= scale_q;
      c_bpg_q       <= f_bpg;
      base_q        <= 20'(bf_next) - 20'(removed_ahead) + f_offset - $signed({4'd0, rc_model_size});
      c_base_q      <= base_next;
      c_scaled_q    <= $signed({1'b0, scale_q}) * 30'(base_next);
      removed_q     <= removed_next;
      below192_q    <= 17'(bf_next) - 17'(removed_next) - 17'sd192;
      below64_q     <= 17'(bf_next) - 17'(removed_next) - 17'sd64;
      c_vy_q        <= vy;
      have_prev_q   <= 1'b1;
      range_bpg_q   <= $signed(bpg_table[range_sel]);
      range_min_q   <= min_qp_table[range_sel];
      range_max_q   <= max_qp_table[range_sel];
      if (have_prev_q) begin
        bf_q          <= bf_d;
        edge_ref_q    <= 12'(rcsize) * 12'(rc_edge_factor);
        bsm_q         <= bsm_d;
        mpp_q         <= mpp_d;
      end
      qp_q          <= qp_d;
      pq_q          <= pq_d;
      ql_y_q        <= qlevel_luma(qp_d);
      ql_c_q        <= qlevel_chroma(qp_d);
      ql_y_last_q   <= ql_y_q;
      ql_c_last_q   <= ql_c_q;
    end
  end

endmodule
