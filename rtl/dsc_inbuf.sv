// Rate-buffer read side, turning 32-bit words into a queue of 48-bit mux words.
module dsc_inbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,            // slice start or clear, empties the queue
  input  logic         load,             // first cycle of a slice, which may take a word
  input  logic         running,          // a slice is being decoded
  input  logic         done,             // every group of the slice is parsed

  input  logic         rd_valid,
  input  logic [31:0]  rd_data,
  output logic         rd_ready,

  output logic [143:0] mw,
  output logic [1:0]   mw_avail,
  input  logic [1:0]   mw_take,          // consumed in this cycle
  output logic         slice_read,       // every word of the slice has been read or skipped
  output logic         skip,             // the rate buffer drops the words left in the slice
  output logic [8:0]   skip_words
);

  localparam logic [8:0] SliceWords = 9'd480;
  localparam int         Depth      = 8;

  logic [Depth-1:0][47:0] queue_q;       // mux words, oldest in entry 0
  logic [3:0]             count_q;       // mux words held
  logic [31:0]            hold_q;        // halfwords not yet in a mux word, oldest in the top bits
  logic [1:0]             hold_count_q;
  logic [8:0]             words_q;
  logic                   ready_q;
  logic [1:0]             avail_q;

  // Words are read from the first cycle of the slice on, so that the queue can run
  // ahead of the groups while they take fewer than 32 bits a cycle.
  assign rd_ready   = load || (running && ready_q);
  assign slice_read = words_q == SliceWords;
  assign mw         = {queue_q[0], queue_q[1], queue_q[2]};
  assign mw_avail   = avail_q;

  // The words a slice leaves unused are skipped in the rate buffer once reading
  // has stopped, so no word is taken in the cycle of the request.
  assign skip       = running && done && !ready_q && !slice_read;
  assign skip_words = SliceWords - words_q;

  // WORD TO MUX WORD
  logic [31:0] word;
  logic        take_word;
  logic        emit;
  logic [47:0] mux_word;
  logic [31:0] hold_d;
  logic [1:0]  hold_count_d;

  always_comb begin
    word      = {rd_data[7:0], rd_data[15:8], rd_data[23:16], rd_data[31:24]};
    take_word = rd_valid && rd_ready;
    emit      = take_word && (hold_count_q != 2'd0);
    if (hold_count_q == 2'd2)
      mux_word = {hold_q, word[31:16]};
    else
      mux_word = {hold_q[31:16], word};
    hold_d       = hold_q;
    hold_count_d = hold_count_q;
    if (take_word) begin
      case (hold_count_q)
        2'd0: begin
          hold_d       = word;
          hold_count_d = 2'd2;
        end
        2'd2: begin
          hold_d       = {word[15:0], 16'd0};
          hold_count_d = 2'd1;
        end
        default: hold_count_d = 2'd0;
      endcase
    end
  end

  // QUEUE
  // Entries past the count hold zeros, so that a corrupt stream which asks for more
  // than the slice gets zeros rather than words of the next slice.
  logic [1:0]             used;
  logic [3:0]             count_left;
  logic [3:0]             count_d;
  logic [Depth+2:0][47:0] padded;
  logic [Depth-1:0][47:0] queue_d;
  logic [8:0]             words_d;

  always_comb begin
    used = mw_take;
    if (4'(mw_take) > count_q)
      used = count_q[1:0];
    count_left = count_q - 4'(used);
    count_d    = count_left + 4'(emit);
    padded     = {144'd0, queue_q};
    for (int i = 0; i < Depth; i++) begin
      if (emit && (count_left == 4'(i)))
        queue_d[i] = mux_word;
      else
        queue_d[i] = padded[i + int'(used)];
    end
    words_d = words_q + 9'(take_word);
  end

  // A word is taken only while a mux word still fits after the next cycle's take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= '0;
      hold_count_q <= '0;
      words_q      <= '0;
      ready_q      <= 1'b0;
      avail_q      <= '0;
    end else if (start && !load) begin
      count_q      <= '0;
      hold_count_q <= '0;
      words_q      <= '0;
      ready_q      <= 1'b0;
      avail_q      <= '0;
    end else if (load) begin
      count_q      <= '0;
      hold_count_q <= take_word ? 2'd2 : 2'd0;
      words_q      <= 9'(take_word);
      ready_q      <= 1'b1;
      avail_q      <= '0;
    end else begin
      count_q      <= count_d;
      hold_count_q <= hold_count_d;
      if (skip)
        words_q <= SliceWords;
      else
        words_q <= words_d;
      ready_q <= running && !done && (count_d < 4'(Depth)) && (words_d < SliceWords);
      if (skip || (words_d == SliceWords))
        avail_q <= 2'd3;
      else if (count_d >= 4'd3)
        avail_q <= 2'd3;
      else
        avail_q <= count_d[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue_q <= '0;
      hold_q  <= word;
    end else begin
      queue_q <= queue_d;
      hold_q  <= hold_d;
    end
  end

endmodule
