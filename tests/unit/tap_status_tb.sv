`timescale 1ns/1ps

module tap_status_tb;

  localparam real TCK_HALF = 50.0;
  localparam real TCK_PERIOD = 2.0 * TCK_HALF;
  localparam real CORE_HALF = 5.882;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real SKEW_BOUND = 10.0;    // core_clk to jtag_tck paths in the constraints
  localparam real RESET_BOUND = 20.0;   // rst_n fall to a read of 0
  localparam int GAP_CYCLES = 4;        // core_clk cycles between two field changes
  localparam int IDLE_CYCLES = 10;      // Run-Test/Idle cycles before the first read of a sweep trial
  localparam int RUN_CYCLES = 80;
  localparam int LEAD_CYCLES = 120;     // core_clk cycles from a sweep trial's start to its run's start
  localparam int READ_CYCLES = 21;      // jtag_tck cycles of one read, Select-DR to Run-Test/Idle
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {ORDER, WINDOW, PASS_DONE, RESULT, ZERO, TRST, SETTLED, START, BENCH} check_e;

  int    errors = 0;
  int    failed [9];
  string check_names [9] = '{"word order", "window", "pass without done", "done with the result", "0 after rst_n",
                             "read after jtag_trst_n", "settled", "start request", "bench"};

  function automatic void fault(input check_e check, input string message);
    errors++;
    failed[check]++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void report_failures();
    foreach (failed[n]) if (failed[n] != 0) $display("tap_status_tb: %0d failed %s checks", failed[n], check_names[n]);
  endfunction

  // CONTROLLER MODEL
  // running, done and pass change on one core_clk edge at the start and at the end of a run, and
  // fail bits are set at planned ages in between.
  logic        core_clk = 1'b0;
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst_n = 1'b1;   // also read by the word monitor
  /* verilator lint_on SYNCASYNCNET */
  logic        start_command = 1'b0;
  int          run_cycles = RUN_CYCLES;
  int          early_fail_age = 0;
  logic [10:0] early_fail = '0;
  int          late_fail_age = 0;
  logic [10:0] late_fail = '0;

  logic        running_q;
  logic        done_q;
  logic        pass_q;
  logic [10:0] fail_q;
  int          age;

  realtime     start_times [$];
  realtime     end_times [$];
  logic [11:0] end_results [$];   // {pass, fail} of each run at its end

  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
      age <= 0;
    end else if (start_command && !running_q) begin
      running_q <= 1'b1;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
      age <= 1;
      start_times.push_back($realtime);
    end else if (running_q) begin
      age <= age + 1;
      if (age == run_cycles) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
        pass_q <= (fail_q == '0);
        end_times.push_back($realtime);
        end_results.push_back({fail_q == '0, fail_q});
      end else if (age == early_fail_age) begin
        fail_q <= fail_q | early_fail;
      end else if (age == late_fail_age) begin
        fail_q <= fail_q | late_fail;
      end
    end
  end

  task automatic plan_run(input int cycles, input int plan);
    run_cycles = cycles;
    early_fail_age = 0;
    early_fail = '0;
    late_fail_age = 0;
    late_fail = '0;
    case (plan % 4)
      1: begin
        early_fail_age = 20;
        early_fail = 11'h421;
      end
      2: begin
        early_fail_age = 20;
        early_fail = 11'h001;
        late_fail_age = cycles - 1;
        late_fail = 11'h600;
      end
      3: begin
        late_fail_age = cycles - 2;
        late_fail = 11'h7ff;
      end
      default: ;
    endcase
  endtask

  // The run starts on the rising core_clk edge after the lead-th falling one from now.
  task automatic start_run(input int lead);
    repeat (lead) @(negedge core_clk);
    start_command = 1'b1;
    @(negedge core_clk);
    start_command = 1'b0;
  endtask

  // STATUS WORD AND WIRES TO THE TAP
  logic [13:0] word;
  logic [13:0] word_at_tap;
  real         skew [14];

  mbist_status u_status (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .running    (running_q),
    .done       (done_q),
    .pass       (pass_q),
    .fail       (fail_q),
    .word       (word)
  );

  for (genvar i = 0; i < 14; i++) begin : g_wire
    always @(word[i]) word_at_tap[i] <= #(skew[i]) word[i];
  end

  // Random skews end in an odd picosecond, so that no bit reaches the TAP on a jtag_tck edge.
  function automatic real random_skew();
    return ($urandom_range(0, 4999) * 2 + 1) * 0.001;
  endfunction

  // Word bits: 13 running, 12 done, 11 pass, 10:0 fail
  task automatic set_skew(input int pattern);
    for (int i = 0; i < 14; i++) begin
      case (pattern % 5)
        1: skew[i] = (i >= 12) ? 0.0 : SKEW_BOUND;
        2: skew[i] = (i >= 12) ? SKEW_BOUND : 0.0;
        3: skew[i] = (i % 2 == 0) ? 0.0 : SKEW_BOUND;
        4: skew[i] = (i == 13) ? SKEW_BOUND : ((i == 12) ? 0.0 : random_skew());
        default: skew[i] = random_skew();
      endcase
    end
  endtask

  // WORD HISTORY AND ORDER OF CHANGES
  realtime     change_at [$];
  logic [13:0] change_word [$];
  logic        change_by_reset [$];
  logic [13:0] previous_word;
  /* verilator lint_off PROCASSINIT */
  logic        previous_by_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */
  realtime     previous_at;
  int          word_changes = 0;

  function automatic void check_order(input logic [13:0] old_word, input logic [13:0] new_word, input realtime since);
    logic running_changed;
    logic done_changed;
    logic result_changed;

    running_changed = old_word[13] != new_word[13];
    done_changed = old_word[12] != new_word[12];
    result_changed = old_word[11:0] != new_word[11:0];
    word_changes++;

    if (int'(running_changed) + int'(done_changed) + int'(result_changed) != 1)
      fault(ORDER, $sformatf("word %h changed to %h, more than one field at once", old_word, new_word));
    else if (since < GAP_CYCLES * CORE_PERIOD - 0.001)
      fault(ORDER, $sformatf("word changed to %h %0.3f ns after the previous change", new_word, since));

    if (running_changed && !new_word[13] && !new_word[12])
      fault(ORDER, $sformatf("running fell in word %h before done rose", new_word));
    if (done_changed && !new_word[12] && !new_word[13])
      fault(ORDER, $sformatf("done fell in word %h before running rose", new_word));
    if (done_changed && new_word[12] && (!new_word[13] || !done_q || new_word[11:0] != {pass_q, fail_q}))
      fault(ORDER, $sformatf("done rose in word %h before the run's result {%b, %h} settled", new_word, pass_q,
                             fail_q));
    if (result_changed && (!new_word[13] || new_word[12]))
      fault(ORDER, $sformatf("pass or fail changed in word %h outside a run", new_word));
    if (result_changed && new_word[11:0] != '0 &&
        ((old_word[10:0] & ~new_word[10:0]) != '0 || (new_word[10:0] & ~fail_q) != '0 ||
         (new_word[11] && (new_word[10:0] != '0 || !done_q || !pass_q))))
      fault(ORDER, $sformatf("pass and fail went from %h to %h, with the controller at {%b, %h}", old_word, new_word,
                             pass_q, fail_q));
  endfunction

  always @(word) begin
    change_at.push_back($realtime);
    change_word.push_back(word);
    change_by_reset.push_back(core_rst_n !== 1'b1);
    if (core_rst_n === 1'b1 && !previous_by_reset) check_order(previous_word, word, $realtime - previous_at);
    previous_word = word;
    previous_at = $realtime;
    previous_by_reset = (core_rst_n !== 1'b1);
  end

  realtime last_fall;   // set where the bench drives rst_n low

  // TAP
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b0;
  logic tdi = 1'b0;
  logic tdo;
  logic start_req;
  /* verilator lint_off UNUSEDSIGNAL */
  logic snap_tgl;
  /* verilator lint_on UNUSEDSIGNAL */

  tap u_tap (
    .jtag_tck        (tck),
    .jtag_trst_n     (trst_n),
    .jtag_tms        (tms),
    .jtag_tdi        (tdi),
    .jtag_tdo        (tdo),
    .mbist_start_req (start_req),
    .mbist_start_ack (1'b0),
    .mbist_running   (word_at_tap[13]),
    .mbist_done      (word_at_tap[12]),
    .mbist_pass      (word_at_tap[11]),
    .mbist_fail      (word_at_tap[10:0]),
    .snap_req_tgl    (snap_tgl),
    .status_snap     (128'd0)
  );

  // JTAG HOST
  // TMS and TDI change while jtag_tck is low, and TDO is taken before the rising edge.
  realtime select_at;   // rising edge that entered Select-DR in the last read

  task automatic clock(input logic tms_value, output logic tdo_value);
    tms = tms_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, unused);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic unused;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tdi = code[i];
      clock(i == 3, unused);
    end
    tdi = 1'b0;
    step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle back to it. With first_edge in the future jtag_tck stands still until the
  // edge that enters Select-DR.
  task automatic read_status(input realtime first_edge, output logic [15:0] value);
    tms = 1'b1;
    if (first_edge > $realtime) #(first_edge - $realtime);
    else #(TCK_HALF);
    tck = 1'b1;
    select_at = $realtime;
    #(TCK_HALF);
    tck = 1'b0;
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 16; i++) clock(i == 15, value[i]);
    step(1'b1);
    step(1'b0);
    if (start_req !== 1'b0) fault(START, "MBIST start request raised by a status read");
  endtask

  // READ CHECKS
  // A change of the word shows from 10 ns before the edge entering Select-DR, a change by rst_n from
  // 20 ns, and a read inside either window may show each bit before or after the change. fail bits
  // are separate sticky flags and are judged bit by bit.
  int reads = 0;
  int reads_in_change = 0;
  int reads_split_fail = 0;   // fail bits from both sides of one change
  int reads_done = 0;
  int reads_bound = 0;
  int reads_stopped = 0;
  int reads_zero = 0;
  int reads_trst = 0;
  int reads_settled = 0;
  logic tap_was_reset = 1'b0;

  function automatic logic [15:0] as_read(input logic [13:0] status);
    return {status[13:12], status[11] & status[12], 2'b00, status[10:0]};
  endfunction

  function automatic void check_read(input logic [15:0] value, input string trial);
    int          first = 0;
    int          visible = 0;
    logic [13:0] can_be_one = '0;
    logic [13:0] can_be_zero = '0;
    logic [13:0] shown;
    logic        reset_in_window = 1'b0;
    logic        started = 1'b0;
    logic        split_fail;
    logic [11:0] result = '0;
    realtime     bound;
    string       name;

    name = $sformatf("%s, MBIST_STATUS %h read from %0.3f ns", trial, value, select_at);
    reads++;

    // Changes that may show
    for (int n = 0; n < change_at.size() && change_at[n] <= select_at; n++) begin
      bound = change_by_reset[n] ? RESET_BOUND : SKEW_BOUND;
      if (change_at[n] <= select_at - bound) first = n;
    end
    for (int n = first; n < change_at.size() && change_at[n] <= select_at; n++) begin
      can_be_one |= change_word[n];
      can_be_zero |= ~change_word[n];
      if (n > first && change_by_reset[n]) reset_in_window = 1'b1;
      visible++;
    end
    if (visible == 0) begin
      fault(BENCH, $sformatf("%s: no word before the read", name));
      return;
    end
    if (visible > 1) begin
      reads_in_change++;
      split_fail = 1'b1;
      for (int n = first; n < first + visible; n++) if (change_word[n][10:0] == value[10:0]) split_fail = 1'b0;
      if (split_fail) reads_split_fail++;
    end
    if (!change_by_reset[first] && change_at[first] > select_at - SKEW_BOUND - TCK_PERIOD) reads_bound++;

    // Value allowed
    shown = {value[15:13], value[10:0]};
    if (value[12:11] != 2'b00)
      fault(WINDOW, $sformatf("%s: bits 12:11 set", name));
    if (value[13] && !value[14])
      fault(PASS_DONE, $sformatf("%s: pass without done", name));
    if (!value[14]) begin
      can_be_one[11] = 1'b1;
      can_be_zero[11] = 1'b1;
    end
    if ((shown & ~can_be_one) != '0 || (~shown & ~can_be_zero) != '0)
      fault(WINDOW, $sformatf("%s: bits %h are in no word of the window (may be 1 %h, may be 0 %h)", name,
                              (shown & ~can_be_one) | (~shown & ~can_be_zero), can_be_one, can_be_zero));

    // done shows the run's result
    if (value[14] && !reset_in_window) begin
      reads_done++;
      for (int n = 0; n < end_times.size() && end_times[n] <= select_at; n++) result = end_results[n];
      if ({value[13], value[10:0]} !== result)
        fault(RESULT, $sformatf("%s: done set, but the run ended with pass %b and fail %h", name, result[11],
                                result[10:0]));
    end

    // rst_n
    foreach (start_times[n]) if (start_times[n] > last_fall && start_times[n] <= select_at) started = 1'b1;
    if (select_at >= last_fall + RESET_BOUND && !started) begin
      reads_zero++;
      if (value !== '0) fault(ZERO, $sformatf("%s: not 0 %0.3f ns after rst_n fell", name, select_at - last_fall));
    end

    // jtag_trst_n
    if (tap_was_reset) begin
      tap_was_reset = 1'b0;
      reads_trst++;
      if (visible != 1 || value !== as_read(change_word[first]))
        fault(TRST, $sformatf("%s: first read after jtag_trst_n, word %h", name, change_word[$]));
    end

    // Keep what later reads can still see
    for (int n = 0; n < first; n++) begin
      void'(change_at.pop_front());
      void'(change_word.pop_front());
      void'(change_by_reset.pop_front());
    end
  endfunction

  // The word follows the controller once it has been still for a while.
  function automatic void check_settled(input logic [15:0] value, input string trial);
    reads_settled++;
    if (value !== {running_q, done_q, pass_q & done_q, 2'b00, fail_q})
      fault(SETTLED, $sformatf("%s: settled read %h, controller at running %b done %b pass %b fail %h", trial,
                               value, running_q, done_q, pass_q, fail_q));
  endfunction

  task automatic settle(input string trial);
    logic [15:0] value;
    wait (!running_q);
    #(1000.0);
    read_status(0.0, value);
    check_read(value, trial);
    check_settled(value, trial);
  endtask

  // SWEEP AGAINST THE END OR THE START OF A RUN
  // The rising jtag_tck edge that comes a given number of edges before the first read's Capture-DR
  // edge is placed offset ns after the controller's end (or start) edge. jtag_tck runs IDLE_CYCLES cycles in
  // Run-Test/Idle before that read, and stands still between trials.
  task automatic sweep_trial(input bit at_end, input int edges, input real offset, input int index);
    realtime     start_edge;
    realtime     first_select;
    logic [15:0] value;
    string       name;

    name = $sformatf("%s sweep, edge %0d before Capture-DR %0.2f ns after it, skew pattern %0d, plan %0d",
                     at_end ? "end" : "start", edges, offset, index % 5, index % 4);
    plan_run(RUN_CYCLES, index);
    set_skew(index);
    @(negedge core_clk);
    start_edge = $realtime + CORE_HALF + LEAD_CYCLES * CORE_PERIOD;
    first_select = start_edge + offset + (at_end ? RUN_CYCLES * CORE_PERIOD : 0.0) + (edges - 2) * TCK_PERIOD;

    fork
      start_run(LEAD_CYCLES);
      begin
        #(first_select - IDLE_CYCLES * TCK_PERIOD - TCK_HALF - $realtime);
        repeat (IDLE_CYCLES) step(1'b0);
        for (int n = 0; n < 3; n++) begin
          read_status(0.0, value);
          check_read(value, name);
          if (n == 0 && (select_at - first_select > 0.0005 || first_select - select_at > 0.0005))
            fault(BENCH, $sformatf("%s: bench timing, Select-DR at %0.3f ns", name, select_at));
        end
      end
    join
    if (start_times[$] - start_edge > 0.0005 || start_edge - start_times[$] > 0.0005)
      fault(BENCH, $sformatf("%s: bench timing, start at %0.3f ns", name, start_times[$]));
    settle(name);
  endtask

  // JTAG_TCK STOPPED OVER A CHANGE
  // jtag_tck stands still in Run-Test/Idle until offset ns past the bound after one field change.
  task automatic stopped_trial(input int target, input real offset, input int index);
    logic [15:0] value;
    string       name;

    name = $sformatf("jtag_tck stopped over change %0d, Select-DR %0.2f ns past the bound, skew pattern %0d",
                     target, offset, index % 5);
    plan_run(RUN_CYCLES, (target == 2) ? 1 : index);
    set_skew(index);
    fork
      start_run(1);
      begin
        case (target)
          0:       @(posedge word[13]);
          1:       @(negedge word[12]);
          2:       @(word[10:0]);
          3:       @(posedge word[12]);
          default: @(negedge word[13]);
        endcase
        read_status($realtime + SKEW_BOUND + offset, value);
        check_read(value, name);
        if (offset > 0.0) reads_stopped++;
      end
    join
    settle(name);
  endtask

  // RST_N IN AND AFTER A RUN
  // rst_n falls offset ns before a read's edge into Select-DR. With jtag_tck running the reads go
  // on back to back, otherwise jtag_tck stands still from before the fall until that edge.
  task automatic reset_trial(input bit in_run, input bit clock_running, input real offset, input int index);
    realtime     fall;
    realtime     next_select;
    logic [15:0] value;
    string       name;

    name = $sformatf("rst_n %s, %0.2f ns before Select-DR, jtag_tck %s, skew pattern %0d",
                     in_run ? "in a run" : "after a run", offset, clock_running ? "running" : "stopped", index % 5);
    plan_run(in_run ? 4000 : 40, index);
    set_skew(index);
    start_run(1);
    if (!in_run) wait (!running_q && !word[13]);
    #(500.0);

    next_select = $realtime + (clock_running ? TCK_HALF + 2 * READ_CYCLES * TCK_PERIOD : 200.0);
    fall = next_select - offset;
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        last_fall = $realtime;
        repeat ((index % 3 == 0) ? 300 : 4) @(negedge core_clk);
        #(1.3);
        core_rst_n = 1'b1;
      end
      begin
        if (clock_running) begin
          for (int n = 0; n < 6; n++) begin
            read_status(0.0, value);
            check_read(value, name);
          end
        end else begin
          read_status(next_select, value);
          check_read(value, name);
          for (int n = 0; n < 3; n++) begin
            read_status(0.0, value);
            check_read(value, name);
          end
        end
      end
    join

    // Started again
    plan_run(RUN_CYCLES, index + 1);
    fork
      start_run(1);
      for (int n = 0; n < 2; n++) begin
        read_status(0.0, value);
        check_read(value, name);
      end
    join
    settle(name);
  endtask

  // JTAG_TRST_N ALONE
  // Modes: jtag_tck stopped after a run, stopped in a run, a read cut short in Shift-DR, and
  // jtag_tck running in Run-Test/Idle.
  task automatic pulse_trst();
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
  endtask

  task automatic tap_reset_trial(input int mode, input int index);
    logic [15:0] value;
    logic        unused;
    string       name;

    name = $sformatf("jtag_trst_n, mode %0d, skew pattern %0d, plan %0d", mode, index % 5, index % 4);
    plan_run((mode == 1) ? 2000 : RUN_CYCLES, index);
    set_skew(index);
    start_run(1);
    if (mode != 1) wait (!running_q && !word[13]);
    #(2000.0);

    case (mode)
      2: begin
        step(1'b1);
        step(1'b0);
        step(1'b0);
        for (int i = 0; i < 7; i++) clock(1'b0, unused);
        #(TCK_HALF / 2.0);
        pulse_trst();
      end
      3: fork
        repeat (8) step(1'b0);
        begin
          #(3.5 * TCK_PERIOD + 17.0);
          pulse_trst();
        end
      join
      default: pulse_trst();
    endcase
    #(TCK_PERIOD);

    step(1'b0);
    load_instruction(IR_MBIST_STATUS);
    tap_was_reset = 1'b1;
    read_status(0.0, value);
    check_read(value, name);
    if (tap_was_reset) fault(BENCH, $sformatf("%s: read after jtag_trst_n not checked", name));
    settle(name);
  endtask

  // SEQUENCE
  real coarse_offsets [4] = '{0.3, 5.1, 9.7, 50.2};
  real stopped_offsets [6] = '{-4.0, 0.02, 0.3, 1.1, 3.7, 30.0};
  real reset_offsets [11] = '{-30.0, -5.0, 0.5, 5.0, 9.5, 10.5, 15.0, 19.5, 20.5, 25.0, 60.0};

  initial begin
    #(100ms);
    report_failures();
    $fatal(1, "tap_status_tb: watchdog");
  end

  initial begin
    logic [15:0] value;
    int          index;

    index = 0;
    set_skew(0);
    #(TCK_HALF);
    trst_n = 1'b0;
    core_rst_n = 1'b0;
    last_fall = $realtime;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    step(1'b0);
    load_instruction(IR_MBIST_STATUS);
    read_status(0.0, value);
    check_read(value, "after reset");

    // End of a run
    for (int edges = 1; edges <= 8; edges++) begin
      if (edges == 2 || edges == 3) begin
        for (int n = 0; n < 200; n++) sweep_trial(1'b1, edges, 0.5 * n, index++);
      end else begin
        foreach (coarse_offsets[k]) sweep_trial(1'b1, edges, coarse_offsets[k], index++);
      end
    end

    // Start of a run
    for (int n = 0; n < 100; n++) sweep_trial(1'b0, 2, 1.3 * n, index++);

    // Stopped jtag_tck
    for (int target = 0; target < 5; target++) begin
      foreach (stopped_offsets[k]) begin
        for (int pattern = 0; pattern < 3; pattern++) stopped_trial(target, stopped_offsets[k], pattern);
      end
    end

    // TAP reset
    for (int mode = 0; mode < 4; mode++) begin
      for (int n = 0; n < 3; n++) tap_reset_trial(mode, index++);
    end

    // rst_n
    for (int in_run = 0; in_run < 2; in_run++) begin
      foreach (reset_offsets[k]) begin
        reset_trial(in_run[0], 1'b1, reset_offsets[k], index++);
        if (reset_offsets[k] > 0.0) reset_trial(in_run[0], 1'b0, reset_offsets[k], index++);
      end
    end

    $display("tap_status_tb: %0d reads checked against the word, %0d while a field changed, %0d of them %s",
             reads, reads_in_change, reads_split_fail, "with fail bits from both sides");
    $display("tap_status_tb: %0d reads with done set, %0d within one jtag_tck period past the bound, %0d after %s",
             reads_done, reads_bound, reads_stopped, "jtag_tck stood still over a change");
    $display("tap_status_tb: %0d reads of 0 after rst_n, %0d first reads after jtag_trst_n, %0d settled reads",
             reads_zero, reads_trst, reads_settled);
    $display("tap_status_tb: %0d word changes checked for order and spacing", word_changes);
    if (reads_in_change < 20 || reads_done < 100 || reads_bound < 50 || reads_stopped < 40 || reads_zero < 30 ||
        reads_trst != 12 || word_changes < 1000)
      fault(BENCH, "too few reads of some kind");
    if (errors != 0) begin
      report_failures();
      $fatal(1, "tap_status_tb: %0d errors", errors);
    end
    $display("tap_status_tb: PASS");
    $finish;
  end

endmodule
