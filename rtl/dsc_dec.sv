// DSC 1.2a slice decoder for one slice column, one three-pixel group per cycle.
module dsc_dec #(
  parameter int COLUMN = 0
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          test_mode,

  input  logic [1023:0] pps,
  input  logic          slice_start_valid,
  input  logic [3:0]    slice_row,
  output logic          slice_start_ready,

  input  logic          rd_valid,
  input  logic [31:0]   rd_data,
  output logic          rd_ready,
  output logic          rd_skip,
  output logic [8:0]    rd_skip_words,
  input  logic          rd_abort,
  output logic          rd_abort_clr,

  output logic          grp_valid,
  input  logic          grp_ready,
  output logic [7:0]    grp_line,
  output logic [5:0]    grp_index,
  output logic [71:0]   grp_rgb,
  output logic [71:0]   grp_ycc,
  output logic          grp_first,
  input  logic [7:0]    lb_written,

  output logic          pl_req_valid,
  input  logic          pl_req_ready,
  output logic [1:0]    pl_req_group,
  output logic [10:0]   pl_req_addr,
  input  logic          pl_rsp_valid,
  input  logic [191:0]  pl_rsp_data,

  output logic          busy,
  output logic [11:0]   slice_cycles_max,
  input  logic          clear,
  input  logic          hold
);

  typedef enum logic [1:0] {
    Idle,
    Load,
    Run,
    Flush
  } state_t;

  state_t state_q;
  logic   gclk;
  logic   clk_en;

  // CLOCK GATE
  assign clk_en = (state_q != Idle) || slice_start_valid || clear || pl_rsp_valid || rd_abort;

  clock_gate u_cg (
    .clk     (core_clk),
    .enable  (clk_en),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ACTIVE PICTURE PARAMETERS
  function automatic logic [7:0] pps_byte(input int n);
    pps_byte = pps[8 * n +: 8];
  endfunction

  logic [3:0]         slice_row_q;
  logic               bp_enable_q;
  logic [9:0]         initial_xmit_delay_q;
  logic [5:0]         initial_scale_q;
  logic [15:0]        scale_inc_interval_q;
  logic [11:0]        scale_dec_interval_q;
  logic [4:0]         first_line_bpg_q;
  logic [15:0]        nfl_bpg_q;
  logic [15:0]        slice_bpg_q;
  logic [15:0]        initial_offset_q;
  logic [15:0]        final_offset_q;
  logic [4:0]         flat_min_qp_q;
  logic [4:0]         flat_max_qp_q;
  logic [15:0]        rc_model_size_q;
  logic [3:0]         rc_edge_factor_q;
  logic [4:0]         quant_incr_limit0_q;
  logic [4:0]         quant_incr_limit1_q;
  logic [3:0]         tgt_offset_hi_q;
  logic [3:0]         tgt_offset_lo_q;
  logic [13:0][7:0]   buf_thresh_q;
  logic [14:0][4:0]   range_min_qp_q;
  logic [14:0][4:0]   range_max_qp_q;
  logic [14:0][5:0]   range_bpg_q;
  logic [4:0]         second_line_bpg_q;
  logic [15:0]        nsl_bpg_q;
  logic [15:0]        second_line_adj_q;

  logic accept;
  assign slice_start_ready = (state_q == Idle) && !hold && !rd_abort && !clear;
  assign accept            = slice_start_valid && slice_start_ready;

  logic pps_clk;

  clock_gate u_cg_pps (
    .clk     (gclk),
    .enable  (accept),
    .test_en (test_mode),
    .gclk    (pps_clk)
  );

  always_ff @(posedge pps_clk) begin
    slice_row_q          <= slice_row;
    bp_enable_q          <= pps_byte(4)[5];
    initial_xmit_delay_q <= {pps_byte(16)[1:0], pps_byte(17)};
    initial_scale_q      <= pps_byte(21)[5:0];
    scale_inc_interval_q <= {pps_byte(22), pps_byte(23)};
    scale_dec_interval_q <= {pps_byte(24)[3:0], pps_byte(25)};
    first_line_bpg_q     <= pps_byte(27)[4:0];
    nfl_bpg_q            <= {pps_byte(28), pps_byte(29)};
    slice_bpg_q          <= {pps_byte(30), pps_byte(31)};
    initial_offset_q     <= {pps_byte(32), pps_byte(33)};
    final_offset_q       <= {pps_byte(34), pps_byte(35)};
    flat_min_qp_q        <= pps_byte(36)[4:0];
    flat_max_qp_q        <= pps_byte(37)[4:0];
    rc_model_size_q      <= {pps_byte(38), pps_byte(39)};
    rc_edge_factor_q     <= pps_byte(40)[3:0];
    quant_incr_limit0_q  <= pps_byte(41)[4:0];
    quant_incr_limit1_q  <= pps_byte(42)[4:0];
    tgt_offset_hi_q      <= pps_byte(43)[7:4];
    tgt_offset_lo_q      <= pps_byte(43)[3:0];
    for (int i = 0; i < 14; i++)
      buf_thresh_q[i] <= pps_byte(44 + i);
    for (int i = 0; i < 15; i++) begin
      range_min_qp_q[i] <= pps_byte(58 + 2 * i)[7:3];
      range_max_qp_q[i] <= {pps_byte(58 + 2 * i)[2:0], pps_byte(59 + 2 * i)[7:6]};
      range_bpg_q[i]    <= pps_byte(59 + 2 * i)[5:0];
    end
    second_line_bpg_q    <= pps_byte(89)[4:0];
    nsl_bpg_q            <= {pps_byte(90), pps_byte(91)};
    second_line_adj_q    <= {pps_byte(92), pps_byte(93)};
  end

  // SLICE CONTROL
  logic       start;
  logic       p_active;
  logic       p_done_q;
  logic [5:0] p_gx_q;
  logic [3:0] p_vy_q;
  logic       adv;
  logic       go;
  logic       in_ok;
  logic       pl_ok;
  logic       pipe_empty;
  logic       slice_read;
  logic       pl_quiet;
  logic       finished;
  logic       q_v_q;
  logic       q2_v_q;
  logic       r_v_q;
  logic       o_v_q;

  assign start    = state_q == Load;
  assign p_active = (state_q == Run) && !p_done_q;
  assign adv      = (state_q == Run) && !(grp_valid && !grp_ready) &&
                    (!p_active || (in_ok && pl_ok));
  assign go       = adv && p_active;
  assign pipe_empty = !q_v_q && !q2_v_q && !r_v_q && !o_v_q && !grp_valid;
  assign finished = (state_q == Run) && p_done_q && pipe_empty && slice_read && pl_quiet;
  assign busy     = state_q != Idle;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= Idle;
    end else if (clear) begin
      state_q <= Idle;
    end else begin
      case (state_q)
        // an abort mark can be reached while idle, at the end of a skip
        Idle: begin
          if (rd_abort)
            state_q <= Flush;
          else if (accept)
            state_q <= Load;
        end
        Load:    state_q <= Run;
        Run: begin
          if (rd_abort)
            state_q <= Flush;
          else if (finished)
            state_q <= Idle;
        end
        default: if (pl_quiet) state_q <= Idle;
      endcase
    end
  end

  assign rd_abort_clr = (state_q == Flush) && pl_quiet;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p_gx_q   <= '0;
      p_vy_q   <= '0;
      p_done_q <= 1'b0;
      q_v_q    <= 1'b0;
      q2_v_q   <= 1'b0;
      r_v_q    <= 1'b0;
      o_v_q    <= 1'b0;
    end else if (start || clear || (state_q == Flush)) begin
      p_gx_q   <= '0;
      p_vy_q   <= '0;
      p_done_q <= 1'b0;
      q_v_q    <= 1'b0;
      q2_v_q   <= 1'b0;
      r_v_q    <= 1'b0;
      o_v_q    <= 1'b0;
    end else if (adv) begin
      if (go) begin
        if (p_gx_q == 6'd39) begin
          p_gx_q <= '0;
          p_vy_q <= p_vy_q + 4'd1;
          if (p_vy_q == 4'd15)
            p_done_q <= 1'b1;
        end else begin
          p_gx_q <= p_gx_q + 6'd1;
        end
      end
      q_v_q  <= go;
      q2_v_q <= q_v_q;
      r_v_q  <= q2_v_q;
      o_v_q <= r_v_q;
    end
  end

  // stage positions
  logic [5:0] q_gx_q;
  logic       q_first_q;
  logic       q_last_q;
  logic [3:0] q_vy_q;
  logic [3:0] q_qp_q;
  logic [5:0] q2_gx_q;
  logic [3:0] q2_vy_q;
  logic [5:0] r_gx_q;
  logic [3:0] r_vy_q;
  logic [5:0] o_gx_q;
  logic [3:0] o_vy_q;
  logic [3:0] qp;
  logic [3:0] ql_y;
  logic [3:0] ql_c;
  logic [3:0] ql_y_last;
  logic [3:0] ql_c_last;

  always_ff @(posedge gclk) begin
    if (adv) begin
      q_gx_q <= p_gx_q;
      q_first_q <= p_gx_q == 6'd0;
      q_last_q <= p_gx_q == 6'd39;
      q_vy_q <= p_vy_q;
      q_qp_q <= qp;
      q2_gx_q <= q_gx_q;
      q2_vy_q <= q_vy_q;
      r_gx_q <= q2_gx_q;
      r_vy_q <= q2_vy_q;
      o_gx_q <= r_gx_q;
      o_vy_q <= r_vy_q;
    end
  end

  // INPUT
  logic [143:0] mw;
  logic [1:0]   mw_avail;
  logic [1:0]   mw_need;
  logic [1:0]   mw_take;

  assign mw_take = go ? mw_need : 2'd0;

  dsc_inbuf u_inbuf (
    .clk        (gclk),
    .rst_n      (core_rst_n),
    .start      (start || clear),
    .load       (start && !clear),
    .running    (state_q == Run),
    .done       (p_done_q),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_ready   (rd_ready),
    .mw         (mw),
    .mw_avail   (mw_avail),
    .mw_take    (mw_take),
    .slice_read (slice_read),
    .skip       (rd_skip),
    .skip_words (rd_skip_words)
  );

  // ENTROPY DECODE AND RATE CONTROL
  logic        orig_flat;
  logic        flat_type;
  logic        ff_valid;
  logic [7:0]  st_coded;
  logic [2:0][3:0] st_units;
  logic [1:0]  st_mpsel;
  logic        st_ich;
  logic [3:0]  st_pred0;
  logic [3:0]  st_pred1;
  logic [3:0]  st_pred2;
  logic [2:0][29:0] pg_field;
  logic [2:0][3:0]  pg_size;
  logic [2:0]       pg_mid;
  logic             pg_ich;
  logic [2:0][4:0]  pg_idx;

  dsc_vld u_vld (
    .clk         (gclk),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .start       (start || clear),
    .adv         (adv),
    .active      (p_active),
    .mw          (mw),
    .mw_avail    (mw_avail),
    .mw_take     (mw_need),
    .in_ok       (in_ok),
    .qp          (qp),
    .ql_y        (ql_y),
    .ql_c        (ql_c),
    .ql_y_last   (ql_y_last),
    .ql_c_last   (ql_c_last),
    .flat_min_qp (flat_min_qp_q),
    .flat_max_qp (flat_max_qp_q),
    .gx          (p_gx_q),
    .orig_flat   (orig_flat),
    .flat_type   (flat_type),
    .ff_valid    (ff_valid),
    .st_coded    (st_coded),
    .st_units    (st_units),
    .st_mpsel    (st_mpsel),
    .st_ich      (st_ich),
    .st_pred0    (st_pred0),
    .st_pred1    (st_pred1),
    .st_pred2    (st_pred2),
    .pg_field    (pg_field),
    .pg_size     (pg_size),
    .pg_mid      (pg_mid),
    .pg_ich      (pg_ich),
    .pg_idx      (pg_idx)
  );

  dsc_rc u_rc (
    .clk                (gclk),
    .test_mode          (test_mode),
    .rst_n              (core_rst_n),
    .start              (start || clear),
    .go                 (go),
    .gx                 (p_gx_q),
    .vy                 (p_vy_q),
    .initial_xmit_delay (initial_xmit_delay_q),
    .initial_offset     (initial_offset_q),
    .final_offset       (final_offset_q),
    .initial_scale      (initial_scale_q),
    .scale_inc_interval (scale_inc_interval_q),
    .scale_dec_interval (scale_dec_interval_q),
    .first_line_bpg     (first_line_bpg_q),
    .second_line_bpg    (second_line_bpg_q),
    .nfl_bpg            (nfl_bpg_q),
    .nsl_bpg            (nsl_bpg_q),
    .slice_bpg          (slice_bpg_q),
    .second_line_adj    (second_line_adj_q),
    .rc_model_size      (rc_model_size_q),
    .rc_edge_factor     (rc_edge_factor_q),
    .quant_incr_limit0  (quant_incr_limit0_q),
    .quant_incr_limit1  (quant_incr_limit1_q),
    .tgt_offset_hi      (tgt_offset_hi_q),
    .tgt_offset_lo      (tgt_offset_lo_q),
    .buf_thresh         (buf_thresh_q),
    .range_min_qp       (range_min_qp_q),
    .range_max_qp       (range_max_qp_q),
    .range_bpg          (range_bpg_q),
    .orig_flat          (orig_flat),
    .flat_type          (flat_type),
    .first_flat_valid   (ff_valid),
    .st_coded           (st_coded),
    .st_units           (st_units),
    .st_mpsel           (st_mpsel),
    .st_ich             (st_ich),
    .st_pred0           (st_pred0),
    .st_pred1           (st_pred1),
    .st_pred2           (st_pred2),
    .qp                 (qp),
    .ql_y               (ql_y),
    .ql_c               (ql_c),
    .ql_y_last          (ql_y_last),
    .ql_c_last          (ql_c_last)
  );

  // PREVIOUS LINE
  logic [6:0][23:0] win;
  logic             fetch_en;
  logic [1:0]       first_seen_q;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n)
      first_seen_q <= '0;
    else if (start || clear)
      first_seen_q <= '0;
    else if (grp_valid && grp_ready && grp_first)
      first_seen_q <= 2'd1;
    else if (first_seen_q == 2'd1)
      first_seen_q <= 2'd2;
    else if (first_seen_q == 2'd2)
      first_seen_q <= 2'd3;
  end

  // The merger clears its row counter with the first group, so reads start two
  // cycles after that group is taken, when the counter belongs to this slice.
  assign fetch_en = (first_seen_q == 2'd3) && (state_q == Run);

  dsc_lineprev #(
    .COLUMN (COLUMN)
  ) u_lineprev (
    .clk          (gclk),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n),
    .start        (start),
    .fetch_en     (fetch_en),
    .hold         (hold),
    .lb_written   (lb_written),
    .pl_req_valid (pl_req_valid),
    .pl_req_ready (pl_req_ready),
    .pl_req_group (pl_req_group),
    .pl_req_addr  (pl_req_addr),
    .pl_rsp_valid (pl_rsp_valid),
    .pl_rsp_data  (pl_rsp_data),
    .clear        (clear),
    .adv          (go),
    .p_valid      (p_active),
    .p_vy         (p_vy_q),
    .p_gx         (p_gx_q),
    .ok           (pl_ok),
    .win          (win),
    .quiet        (pl_quiet)
  );

  // PREDICTION AND RECONSTRUCTION
  logic [3:0]        bp_vector;
  logic [2:0][25:0]  rec;
  logic [2:0][25:0]  back1;
  logic [25:0]       back2_last;

  logic [2:0][2:0]        r_kneg;
  logic [2:0][2:0]        r_kpos;
  logic [2:0][2:0][11:0]  r_t1;
  logic [2:0][2:0][11:0]  r_t2;
  logic [2:0][2:0][9:0]   r_lo;
  logic [2:0][2:0][9:0]   r_hi;
  logic [2:0][2:0][11:0]  r_kd;
  logic [2:0][2:0][11:0]  r_dq;
  logic [2:0][2:0][9:0]   r_rlo;
  logic [2:0][2:0][9:0]   r_rhi;
  logic                   r_line_start;
  logic [2:0]             r_mid;
  logic [2:0][2:0][9:0]   r_mbase;
  logic [2:0][2:0][1:0]   r_mclip;
  logic [2:0][9:0]        r_mask;
  logic                   r_bp;
  logic [2:0][1:0]        r_bp_sel;
  logic [2:0][25:0]       r_bp_pre;
  logic                   r_first_line;
  logic                   r_ich;
  logic [2:0][4:0]        r_ich_idx;
  logic [2:0][25:0]       r_ich_above;
  logic                   r_upd;
  logic [5:0]             bp_block;

  dsc_pred u_pred (
    .clk          (gclk),
    .test_mode    (test_mode),
    .adv1         (adv && q_v_q),
    .adv2         (adv && q2_v_q),
    .bp_enable    (bp_enable_q),
    .gx           (q_gx_q),
    .line_first   (q_first_q),
    .line_last    (q_last_q),
    .vy           (q_vy_q),
    .qp           (q_qp_q),
    .field        (pg_field),
    .size         (pg_size),
    .mid          (pg_mid),
    .ich          (pg_ich),
    .idx          (pg_idx),
    .win          (win),
    .bp_vector    (bp_vector),
    .bp_block     (bp_block),
    .back2        (rec),
    .back3        (back1),
    .back4_last   (back2_last),
    .r_kneg       (r_kneg),
    .r_kpos       (r_kpos),
    .r_t1         (r_t1),
    .r_t2         (r_t2),
    .r_lo         (r_lo),
    .r_hi         (r_hi),
    .r_kd         (r_kd),
    .r_dq         (r_dq),
    .r_rlo        (r_rlo),
    .r_rhi        (r_rhi),
    .r_line_start (r_line_start),
    .r_mid        (r_mid),
    .r_mbase      (r_mbase),
    .r_mclip      (r_mclip),
    .r_mask       (r_mask),
    .r_bp         (r_bp),
    .r_bp_sel     (r_bp_sel),
    .r_bp_pre     (r_bp_pre),
    .r_first_line (r_first_line),
    .r_ich        (r_ich),
    .r_ich_idx    (r_ich_idx),
    .r_ich_above  (r_ich_above),
    .r_upd        (r_upd)
  );

  dsc_recon u_recon (
    .clk          (gclk),
    .test_mode    (test_mode),
    .start        (start || clear),
    .adv          (adv && r_v_q),
    .r_kneg       (r_kneg),
    .r_kpos       (r_kpos),
    .r_t1         (r_t1),
    .r_t2         (r_t2),
    .r_lo         (r_lo),
    .r_hi         (r_hi),
    .r_kd         (r_kd),
    .r_dq         (r_dq),
    .r_rlo        (r_rlo),
    .r_rhi        (r_rhi),
    .r_line_start (r_line_start),
    .r_mid        (r_mid),
    .r_mbase      (r_mbase),
    .r_mclip      (r_mclip),
    .r_mask       (r_mask),
    .r_bp         (r_bp),
    .r_bp_sel     (r_bp_sel),
    .r_bp_pre     (r_bp_pre),
    .r_first_line (r_first_line),
    .r_ich        (r_ich),
    .r_ich_idx    (r_ich_idx),
    .r_ich_above  (r_ich_above),
    .r_upd        (r_upd),
    .rec          (rec),
    .back1        (back1),
    .back2_last   (back2_last)
  );

  // OUTPUT AND BLOCK SEARCH
  logic             search_step_q;       // the output register took a group

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n)
      search_step_q <= 1'b0;
    else
      search_step_q <= adv && o_v_q && !start && !clear;
  end

  dsc_out u_out (
    .clk       (gclk),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .flush     (start || clear || (state_q == Flush)),
    .adv       (adv),
    .o_valid   (o_v_q),
    .rec       (rec),
    .line      ({slice_row_q, o_vy_q}),
    .index     (o_gx_q),
    .first     ((o_gx_q == 6'd0) && (o_vy_q == 4'd0)),
    .grp_valid (grp_valid),
    .grp_ready (grp_ready),
    .grp_line  (grp_line),
    .grp_index (grp_index),
    .grp_rgb   (grp_rgb),
    .grp_ycc   (grp_ycc),
    .grp_first (grp_first)
  );

  dsc_bpsearch u_bpsearch (
    .clk        (gclk),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .start      (start || clear),
    .step       (search_step_q),
    .bp_enable  (bp_enable_q),
    .gx         (grp_index),
    .cur        (grp_ycc),
    .rd_block   (bp_block),
    .rd_vector  (bp_vector)
  );

  // SLICE CYCLES
  logic        starved;
  logic [11:0] cycles_q;
  logic [11:0] cycles_max_q;

  assign starved = !rd_valid && rd_ready &&
                   ((p_active && !in_ok) || (p_done_q && !slice_read));
  assign slice_cycles_max = cycles_max_q;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycles_q     <= '0;
      cycles_max_q <= '0;
    end else if (clear) begin
      cycles_q     <= '0;
      cycles_max_q <= '0;
    end else begin
      if (accept)
        cycles_q <= '0;
      else if (((state_q == Load) || (state_q == Run)) && !starved && (cycles_q != 12'hFFF))
        cycles_q <= cycles_q + 12'd1;
      if (finished && (cycles_q > cycles_max_q))
        cycles_max_q <= cycles_q;
    end
  end

endmodule
