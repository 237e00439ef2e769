// MBIST status word for the TAP, changed one field at a time.
module mbist_status #(
  parameter int GAP = 4  // core_clk cycles between changes of two fields
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // CONTROLLER
  input  logic        running,
  input  logic        done,
  input  logic        pass,
  input  logic [10:0] fail,

  // WORD
  output logic [13:0] word     // {running, done, pass, fail}
);

  // Every bit of the word crosses to jtag_tck through its own synchronizer, so a
  // jtag_tck edge near a change can sample some fields old and some new. Fields
  // therefore change one at a time and GAP cycles apart, which is longer than the
  // 10 ns crossing bound, in this order: at the start of a run running rises, then
  // done falls, then pass and fail follow the controller; at the end pass and fail
  // settle, then done rises, then running falls. pass and fail never change while
  // done is set, and the TAP shows pass only with done.
  logic        running_q;
  logic        done_q;
  logic        pass_q;
  logic [10:0] fail_q;
  logic [2:0]  wait_q;
  logic        result_differs;

  assign result_differs = (pass != pass_q) || (fail != fail_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
      pass_q    <= 1'b0;
      fail_q    <= '0;
      wait_q    <= '0;
    end else if (wait_q != '0) begin
      wait_q <= wait_q - 3'd1;
    end else if (running && !running_q) begin
      running_q <= 1'b1;
      wait_q    <= 3'(GAP - 1);
    end else if (!done && done_q) begin
      done_q <= 1'b0;
      wait_q <= 3'(GAP - 1);
    end else if (!done_q && result_differs) begin
      pass_q <= pass;
      fail_q <= fail;
      wait_q <= 3'(GAP - 1);
    end else if (done && !done_q) begin
      done_q <= 1'b1;
      wait_q <= 3'(GAP - 1);
    end else if (!running && running_q && (done_q || !done)) begin
      running_q <= 1'b0;
      wait_q    <= 3'(GAP - 1);
    end
  end

  assign word = {running_q, done_q, pass_q, fail_q};

endmodule
