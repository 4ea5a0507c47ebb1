module honfleur_drb_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import honfleur_drb_capture_pkg::*;
  import honfleur_drb_model_pkg::*;

  // ports
  logic core_clk = 0;
  logic ing_clk = 0;
  logic out_clk = 0;
  logic core_rst_n = 0;
  logic ing_rst_n = 0;
  logic out_rst_n = 0;
  logic ing_valid = 0;
  logic [31:0] ing_data = 0;
  logic trig_valid = 0;
  logic [63:0] trig_data = 0;
  logic trig_ready;
  logic trig_accept;
  logic out_valid;
  logic [63:0] out_data;
  logic out_ctrl;
  logic out_credit = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  honfleur_drb dut (
    .core_clk    (core_clk),
    .ing_clk     (ing_clk),
    .out_clk     (out_clk),
    .core_rst_n  (core_rst_n),
    .ing_rst_n   (ing_rst_n),
    .out_rst_n   (out_rst_n),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .trig_valid  (trig_valid),
    .trig_data   (trig_data),
    .trig_ready  (trig_ready),
    .trig_accept (trig_accept),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ctrl    (out_ctrl),
    .out_credit  (out_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  honfleur_drb_model model;
  string test_name;
  int errors;
  longint core_cycle;
  longint max_cycles;
  int unsigned random_state;

  real core_period;
  real out_period;

  // clocks
  initial begin
    core_period = 0.888889;
    void'($value$plusargs("period_ns=%f", core_period));
    out_period = 2.56;
  end

  // ing_clk is core_clk divided by four from the same edges
  initial begin
    int phase;
    phase = 0;
    #1;
    forever begin
      core_clk = 1;
      if (phase == 0)
        ing_clk = 1;
      else if (phase == 2)
        ing_clk = 0;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
      phase = (phase + 1) % 4;
    end
  end

  initial begin
    #1.3137;
    forever begin
      out_clk = 1;
      #(out_period / 2.0);
      out_clk = 0;
      #(out_period / 2.0);
    end
  end

  function void report_error(string text);
    errors++;
    $display("ERROR: %s: %s (at %0t, core cycle %0d)", test_name, text, $realtime, core_cycle);
  endfunction

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // reset synchronizers as the specification times them, the port taken as data
  logic core_sync1 = 0;
  logic core_sync2 = 0;
  logic ing_sync1 = 0;
  logic ing_sync2 = 0;
  logic out_sync1 = 0;
  logic out_sync2 = 0;
  logic core_reset_at_edge = 1;
  logic out_reset_at_edge = 1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_at_edge <= !core_sync2;
    if (!core_sync2 && !core_reset_at_edge)
      model.core_reset(core_cycle);
    if (core_sync2 && core_reset_at_edge)
      model.core_reset_end(core_cycle);
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    if (core_cycle > max_cycles) begin
      report_error("watchdog: run too long");
      finish_run();
    end
    if (errors + model.errors > 40) begin
      $display("stopping after %0d errors", errors + model.errors);
      finish_run();
    end
  end

  logic ing_reset_at_edge = 1;

  always @(posedge ing_clk) begin
    ing_reset_at_edge <= !ing_sync2;
    if (!ing_sync2 && !ing_reset_at_edge)
      model.ingest_reset(core_cycle);
    if (ing_sync2 && ing_valid)
      model.ingest_word(core_cycle, ing_data);
    ing_sync1 <= ing_rst_n;
    ing_sync2 <= ing_sync1;
  end

  // output side and link formatter
  int credits_taken;
  int words_taken;
  int formatter_granted;
  int formatter_received;
  int credit_window = 32;
  int credit_budget = -1;
  bit credit_probe;
  int probes_sent;
  logic [63:0] held_data;
  logic held_ctrl;
  longint out_words_total;

  always @(posedge out_clk) begin
    out_reset_at_edge <= !out_sync2;
    if (!out_sync2) begin
      credits_taken <= 0;
      words_taken <= 0;
    end
    else if (out_credit)
      credits_taken <= credits_taken + 1;
    if (!out_sync2 && !out_reset_at_edge)
      model.out_reset(core_cycle);
    if (out_sync2 && out_reset_at_edge)
      model.out_reset_end(core_cycle);
    out_sync1 <= out_rst_n;
    out_sync2 <= out_sync1;
  end

  int out_edges;

  always @(posedge out_clk)
    out_edges <= out_edges + 1;

  always @(negedge out_clk) begin
    if (out_edges < 4) begin
    end
    else if (out_reset_at_edge) begin
      if (out_valid !== 0 || out_data !== 0 || out_ctrl !== 0)
        report_error($sformatf("output not zero in output reset: valid %b ctrl %b data %h", out_valid, out_ctrl,
                               out_data));
    end
    else if (out_valid === 1) begin
      words_taken++;
      out_words_total++;
      if (words_taken > credits_taken)
        report_error($sformatf("word %0d sent with %0d credits given", words_taken, credits_taken));
      if (^{out_data, out_ctrl} === 1'bx)
        report_error("unknown bits in an output word");
      model.output_word(core_cycle, out_ctrl, out_data);
      formatter_received++;
    end
    else if (out_valid !== 0)
      report_error("out_valid unknown");
    else if (out_data !== held_data || out_ctrl !== held_ctrl)
      report_error($sformatf("out_data or out_ctrl changed while out_valid is low: %h %b after %h %b", out_data,
                             out_ctrl, held_data, held_ctrl));
    held_data = out_data;
    held_ctrl = out_ctrl;

    // the formatter's receive side is reset with out_rst_n
    if (!out_rst_n) begin
      formatter_granted = 0;
      formatter_received = 0;
    end
    out_credit = 0;
    if (out_sync2 && out_rst_n) begin
      if (formatter_granted - formatter_received < credit_window && credit_budget != 0) begin
        out_credit = 1;
        formatter_granted++;
        if (credit_budget > 0)
          credit_budget--;
      end
    end
    else if (credit_probe && out_sync1 && !out_sync2) begin
      out_credit = 1;
      probes_sent++;
    end
  end

  // trigger port
  logic [63:0] trigger_queue[$];
  bit trigger_busy;
  int trigger_cycles;
  longint trigger_first;
  bit trigger_late;
  bit trigger_results[$];
  int trigger_expected[$];
  longint trigger_firsts[$];
  longint trigger_handshakes[$];

  always @(negedge core_clk) begin
    if (!trigger_busy) begin
      if (trigger_queue.size() > 0) begin
        trig_data = trigger_queue.pop_front();
        trig_valid = 1;
        trigger_busy = 1;
        trigger_cycles = 0;
        trigger_first = -1;
        trigger_late = 0;
      end
      else
        trig_valid = 0;
    end
    if (trigger_busy && core_sync2) begin
      trigger_cycles++;
      if (trigger_first < 0)
        trigger_first = core_cycle;
    end

    if (core_cycle >= 4 && core_reset_at_edge && trig_ready !== 0)
      report_error("trig_ready high while the core domain is in reset");
    if (core_cycle >= 4 && trig_ready === 1 && !trig_valid)
      report_error("trig_ready high with no trigger presented");
    if (core_cycle >= 4 && trig_accept === 1 && trig_ready !== 1)
      report_error("trig_accept high outside a handshake");
    if (core_cycle >= 4 && trig_ready !== 0 && trig_ready !== 1)
      report_error("trig_ready unknown out of reset");

    if (trigger_busy && trig_ready === 1) begin
      int expected;
      trigger_handshake_bound : assert (trigger_cycles <= 6)
        else report_error($sformatf("handshake in cycle %0d of trigger %h", trigger_cycles, trig_data));
      expected = model.trigger(trigger_first, core_cycle, trig_data, trig_accept);
      trigger_results.push_back(trig_accept);
      trigger_expected.push_back(expected);
      trigger_firsts.push_back(trigger_first);
      trigger_handshakes.push_back(core_cycle);
      trigger_busy = 0;
    end
    else if (trigger_busy && trigger_cycles >= 6 && !trigger_late) begin
      trigger_late = 1;
      report_error($sformatf("no handshake within 6 cycles of trigger %h", trig_data));
    end
  end

  // ingest driving
  task automatic ing_word(input bit [31:0] word);
    @(negedge ing_clk);
    ing_valid = 1;
    ing_data = word;
  endtask

  task automatic ing_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ing_clk);
      ing_valid = 0;
      ing_data = random32();
    end
  endtask

  function bit [31:0] header(int kind, bit [23:0] argument);
    return {4'b1010, 4'(kind), argument};
  endfunction

  // payload words look like headers now and then, which must change nothing
  function bit [31:0] payload_word(bit clean);
    bit [31:0] word;
    word = random32();
    if (!clean && random32() % 16 == 0)
      word = header(random_range(2, 4), 0);
    if (clean && word[31:28] == 4'b1010)
      word[31] = 0;
    return word;
  endfunction

  bit [23:0] next_sample;

  task automatic send_frame(input bit [23:0] sample, input bit clean = 0);
    ing_word(header(0, sample));
    for (int w = 0; w < 32; w++)
      ing_word(payload_word(clean));
    next_sample = sample + 24'd1;
  endtask

  task automatic send_frames(input int count, input int spacing = 33, input bit clean = 0);
    for (int i = 0; i < count; i++) begin
      send_frame(next_sample, clean);
      if (spacing > 33)
        ing_idle(spacing - 33 + ((spacing == 112 && i % 2 == 1) ? 1 : 0));
    end
    if (spacing <= 33)
      ing_idle(1);
  endtask

  bit streaming;
  bit stream_stop;

  task automatic stream_frames(input int spacing);
    stream_stop = 0;
    streaming = 1;
    fork
      begin
        int count;
        count = 0;
        while (!stream_stop) begin
          send_frame(next_sample);
          if (spacing > 33)
            ing_idle(spacing - 33 + ((spacing == 112 && count % 2 == 1) ? 1 : 0));
          count++;
        end
        ing_idle(1);
        streaming = 0;
      end
    join_none
  endtask

  task automatic stop_stream();
    stream_stop = 1;
    while (streaming)
      @(posedge ing_clk);
  endtask

  task automatic send_length(input int steps);
    ing_word(header(4, 24'(steps)));
    ing_idle(1);
  endtask

  task automatic lock_parser();
    repeat (3)
      ing_word(header(4, 24'd64));
    ing_idle(2);
  endtask

  task automatic send_segment(input int set, input int channel, input int amplitude);
    ing_word(header(1, {14'b0, 2'(set), 2'b0, 6'(channel)}));
    for (int k = 0; k < 16; k++) begin
      bit [15:0] re;
      bit [15:0] im;
      re = 16'(random_range(-amplitude, amplitude));
      im = 16'(random_range(-amplitude, amplitude));
      ing_word({re, im});
    end
  endtask

  task automatic load_set(input int set, input int amplitude = 32767, input int last = 63);
    for (int c = 0; c <= last; c++)
      send_segment(set, c, amplitude);
    ing_idle(1);
  endtask

  task automatic send_table(input int kind, input bit [15:0] values[64]);
    ing_word(header(kind, 0));
    for (int c = 0; c < 64; c++)
      ing_word({16'(random32()), values[c]});
    ing_idle(1);
  endtask

  task automatic send_delays_linear(input int step, input bit falling = 1);
    bit [15:0] values[64];
    for (int c = 0; c < 64; c++)
      values[c] = 16'((falling ? 63 - c : c) * step);
    send_table(2, values);
  endtask

  task automatic send_delays_random(input int largest);
    bit [15:0] values[64];
    for (int c = 0; c < 64; c++)
      values[c] = 16'(random_range(0, largest));
    values[random_range(0, 63)] = 16'(largest);
    send_table(2, values);
  endtask

  task automatic send_scales_random(input int low, input int high);
    bit [15:0] values[64];
    for (int c = 0; c < 64; c++)
      values[c] = 16'(random_range(low, high));
    values[5] = 0;
    values[9] = 16'd32767;
    send_table(3, values);
  endtask

  task automatic send_inversion(input bit [38:0] mask);
    ing_word(header(5, {17'b0, mask[38:32]}));
    ing_word(mask[31:0]);
  endtask

  // waits, in core cycles
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function bit [63:0] trigger_word(bit [23:0] t, bit [15:0] dm, int set, bit [7:0] tag);
    return {14'(random32()), tag, 2'(set), dm, t};
  endfunction

  task automatic trigger(input bit [63:0] word, output bit accept, output int expected);
    int index;
    index = trigger_results.size() + trigger_queue.size() + (trigger_busy ? 1 : 0);
    trigger_queue.push_back(word);
    while (trigger_results.size() <= index)
      @(posedge core_clk);
    accept = trigger_results[index];
    expected = trigger_expected[index];
  endtask

  // a trigger whose first presentation and handshake the test needs, in core cycles of the bench
  task automatic timed_trigger(input bit [63:0] word, output bit accept, output int expected, output longint first,
                               output longint handshake);
    int index;
    index = trigger_results.size() + trigger_queue.size() + (trigger_busy ? 1 : 0);
    trigger(word, accept, expected);
    first = trigger_firsts[index];
    handshake = trigger_handshakes[index];
  endtask

  // A load start or window restart that the core sees by the decision cycle, the one before the handshake,
  // refuses the trigger. The sweeps meet every other condition, so one seen later leaves it accepted. Cycles
  // count from the first presentation as cycle 1, and the cycle in which the core saw the event is returned.
  function int decision_order(string what, longint seen_at, longint first, longint handshake, bit accept,
                              int expected);
    int seen;
    int decision;
    bit want;
    seen = int'(seen_at - first) + 1;
    decision = int'(handshake - first);
    want = seen > decision;
    if (accept != want || expected != int'(want))
      report_error($sformatf("%s seen in cycle %0d, decision in cycle %0d: trig_accept %0d, model %0d, wanted %0d",
                             what, seen, decision, accept, expected, want));
    return seen;
  endfunction

  // every cycle from low to high swept, and the outcome of each
  function void check_sweep(string what, bit hit[int], int low, int high);
    string outcomes;
    outcomes = "";
    for (int cycle = low - 8; cycle <= high + 8; cycle++)
      if (hit.exists(cycle))
        outcomes = {outcomes, $sformatf(" %0d %s", cycle, hit[cycle] ? "accept" : "refuse")};
    $display("%s sweep, cycle seen and outcome:%s", what, outcomes);
    for (int cycle = low; cycle <= high; cycle++)
      if (!hit.exists(cycle))
        report_error($sformatf("%s sweep: no trigger with the event seen in cycle %0d", what, cycle));
  endfunction

  // a trigger whose outcome the test states
  task automatic expect_trigger(input bit [63:0] word, input bit want, input string why);
    bit accept;
    int expected;
    trigger(word, accept, expected);
    if (accept != want || expected != int'(want))
      report_error($sformatf("%s: trigger %h accept %0d, model %0d, wanted %0d", why, word, accept, expected,
                             want));
  endtask

  // a trigger that must start a capture; the run cannot go on without it
  task automatic start_capture(input bit [63:0] word, input string why, output honfleur_drb_capture cap);
    bit accept;
    int expected;
    trigger(word, accept, expected);
    if (accept != 1 || expected != 1) begin
      report_error($sformatf("%s: trigger %h accept %0d, model %0d, wanted 1", why, word, accept, expected));
      finish_run();
    end
    cap = model.last_capture();
  endtask

  task automatic wait_capture(input honfleur_drb_capture cap, input int limit);
    int waited;
    waited = 0;
    if (cap == null) begin
      report_error("no capture to wait for");
      return;
    end
    while (!cap.trailer_seen && !cap.cut && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("capture %0d: no trailer after %0d cycles (%0d data words seen)", cap.id, limit,
                             cap.data_seen));
  endtask

  task automatic wait_words(input int count, input int limit);
    int waited;
    waited = 0;
    while (words_taken < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic capture_status(input honfleur_drb_capture cap, input int status, input string why);
    if (cap == null)
      report_error($sformatf("%s: no capture", why));
    else if (cap.trailer_status != status)
      report_error($sformatf("%s: capture %0d trailer status %0d, wanted %0d", why, cap.id, cap.trailer_status,
                             status));
  endtask

  task automatic pulse_reset(input int domain, input int cycles);
    case (domain)
      0: begin
        @(negedge ing_clk);
        ing_rst_n = 0;
        repeat (cycles) @(negedge ing_clk);
        ing_rst_n = 1;
      end
      1: begin
        @(negedge core_clk);
        core_rst_n = 0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1;
      end
      default: begin
        @(negedge out_clk);
        out_rst_n = 0;
        repeat (cycles) @(negedge out_clk);
        out_rst_n = 1;
      end
    endcase
  endtask

  task automatic start_up();
    repeat (6) @(negedge ing_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge out_clk);
    out_rst_n = 1;
    @(negedge ing_clk);
    ing_rst_n = 1;
    ing_idle(24);
    lock_parser();
  endtask

  // scaled so that most outputs fall inside 8 bits and some saturate
  task automatic configure(input int delay_step);
    send_delays_linear(delay_step);
    send_scales_random(8, 48);
    ing_idle(20);
  endtask

  function bit [23:0] newest();
    return model.newest;
  endfunction

  task automatic finish_run();
    model.final_check();
    if (model.ambiguous_triggers > 0)
      $display("note: %0d trigger decisions were open to either outcome", model.ambiguous_triggers);
    $display("summary: %s, %0d core cycles, %0d output words, %0d captures", test_name, core_cycle, out_words_total,
             model.captures.size());
    if (errors + model.errors > 0) begin
      $error("%s: %0d bench errors, %0d model mismatches", test_name, errors, model.errors);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // sustained workload at the signed-off periods
  task automatic run_workload();
    honfleur_drb_capture cap;
    bit [23:0] t;
    int steps;
    longint span;
    real ratio;

    steps = 128;
    start_up();
    load_set(0);
    configure(256);
    send_length(steps);
    next_sample = 24'hFFFF40;
    send_frames(200);
    stream_frames(112);
    core_wait(60);

    // youngest start 70 samples behind the writer, above 0.431 x (N + 15) = 62
    t = newest() - 24'd70;
    start_capture(trigger_word(t, 16'd128, 0, 8'h5A), "workload trigger", cap);
    core_wait(3000);
    expect_trigger(trigger_word(t, 16'd128, 0, 8'h5B), 0, "trigger during a capture");
    wait_capture(cap, 60000);
    stop_stream();
    capture_status(cap, 0, "workload capture");

    if (cap.first_word_at.size() == steps) begin
      for (int m = 1; m < steps; m++)
        if (cap.first_word_at[m] - cap.first_word_at[m - 1] > 266)
          report_error($sformatf("output step %0d waited: %0d core cycles after step %0d", m,
                                 cap.first_word_at[m] - cap.first_word_at[m - 1], m - 1));
      span = cap.first_word_at[steps - 1] - cap.first_word_at[0];
      ratio = 450.0 * (steps - 1) / real'(span);
      $display("workload: %0d output steps in %0d core cycles, first words measured at out_valid", steps, span);
      $display("FIGURE realtime_ratio %0.4f", ratio);
    end
    else
      report_error($sformatf("workload capture showed %0d output steps", cap.first_word_at.size()));
    core_wait(200);
  endtask

  // ingest reset alone, mid-capture, mid-frame and mid-load
  task automatic run_reset_ing();
    honfleur_drb_capture cap;
    bit reset_hits[int];
    bit [23:0] t;
    bit [23:0] first;
    bit [23:0] cut;

    start_up();
    load_set(0);
    load_set(1);
    configure(64);
    send_length(8);
    next_sample = 24'h000100;
    send_frames(60);
    stream_frames(112);
    core_wait(60);

    t = newest() - 24'd10;
    start_capture(trigger_word(t, 16'd512, 0, 8'h11), "capture before ingest reset", cap);
    core_wait(2500);
    stop_stream();

    // reset falls inside a frame and words keep coming while it is held
    cut = next_sample;
    ing_word(header(0, next_sample));
    for (int w = 0; w < 10; w++)
      ing_word(payload_word(0));
    ing_rst_n = 0;
    for (int w = 0; w < 8; w++)
      ing_word(w % 2 ? header(3, 0) : payload_word(0));
    ing_rst_n = 1;
    ing_word(payload_word(0));

    // the first word tested is a scale table header inside the cut frame's payload
    ing_word(header(3, 0));
    if (!ing_sync2)
      report_error("bench: first word after ingest reset not in the first cycle");
    for (int w = 0; w < 64; w++)
      ing_word(w == 6 ? header(2, 0) : {16'(random32()), 16'h7fff});

    // the stream starts again at the cut frame's own index, with new payload
    ing_word(header(4, 24'd8));
    next_sample = cut;
    send_frames(6);
    wait_capture(cap, 20000);
    capture_status(cap, 2, "capture cut by ingest reset");
    start_capture(trigger_word(cut + 24'd15, 16'd0, 0, 8'h18), "cut frame sent again, at the oldest edge", cap);
    send_frames(20);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture over the frame sent again");

    send_frames(60);
    core_wait(60);
    t = newest() - 24'd12;
    start_capture(trigger_word(t, 16'd512, 0, 8'h12), "capture after ingest reset", cap);
    send_frames(4);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture after ingest reset");

    // a load of set 2 cut short by an ingest reset, with an inversion mask pending
    load_set(2, 32767, 20);
    send_inversion((39'h1 << 4) | (39'h1 << 9));

    // a word taken in the two cycles after the fall may still be dropped with the parser's work, so none is sent
    ing_rst_n = 0;
    ing_idle(2);
    fork
      begin
        core_wait(80);
        expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'h17), 0, "trigger while the ingest is in reset");
      end
    join_none
    for (int w = 0; w < 30; w++)
      ing_word(header(4, 24'd9));
    ing_rst_n = 1;

    // a header in the last reset cycle is ignored, the one after it is the first link
    ing_word(header(4, 24'd9));
    first = next_sample + 24'd50;
    next_sample = first;
    send_frame(next_sample, 1);
    send_frames(22, 33, 1);
    core_wait(60);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 2, 8'h13), 0, "set 2 after a load cut short");
    expect_trigger(trigger_word(first + 24'd1 + 24'd15, 16'd0, 1, 8'h14), 0, "one sample before the window");
    start_capture(trigger_word(first + 24'd2 + 24'd15, 16'd0, 1, 8'h15), "window opened by the third link", cap);
    send_frames(4);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on the new window");

    load_set(2);
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd2, 16'd0, 2, 8'h16), "set 2 after a whole load", cap);
    send_frames(12);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on set 2");

    // A first segment of loaded set 2 cut by an ingest reset before tap h_3 has not started its load, so the set
    // keeps its taps and a capture on it matches them. Cut after h_3, the load has started and the set is unloaded.
    for (int words = 0; words <= 4; words++) begin
      ing_word(header(1, {14'b0, 2'd2, 2'b0, 6'd0}));
      for (int k = 0; k < words; k++)
        ing_word({16'(16'h7FF0 + k), 16'(16'h8010 - k)});
      ing_idle(2);
      pulse_reset(0, 4);
      ing_idle(4);
      lock_parser();
      send_length(2);
      first = next_sample + 24'd40;
      next_sample = first;
      send_frames(24, 33, 1);
      core_wait(60);
      if (words < 4) begin
        expect_trigger(trigger_word(first + 24'd20, 16'd0, 2, 8'(8'hF0 + words)), 1,
                       $sformatf("set 2 after a first segment cut after %0d tap words", words));
        cap = model.last_capture();
        if (cap != null && cap.tag == 8'(8'hF0 + words)) begin
          wait_capture(cap, 20000);
          capture_status(cap, 0, $sformatf("capture on the old taps of set 2, cut after %0d tap words", words));
        end
      end
      else begin
        expect_trigger(trigger_word(first + 24'd20, 16'd0, 2, 8'hF4), 0,
                       "set 2 after a first segment cut after its fourth tap word");
        start_capture(trigger_word(first + 24'd20, 16'd0, 0, 8'hF5), "set 0 beside the unloaded set 2", cap);
        wait_capture(cap, 20000);
        capture_status(cap, 0, "capture on set 0 beside the unloaded set 2");
      end
    end

    // an ingest reset that the core sees in each cycle around the decision
    send_length(1);
    ing_idle(20);
    for (int offset = 22; offset >= 7; offset--) begin
      bit accept;
      int expected;
      longint first;
      longint handshake;
      int seen;
      bit [63:0] word;
      word = trigger_word(newest() + 24'd17, 16'd0, 0, 8'(8'hE0 + offset));
      @(negedge ing_clk);
      fork
        begin
          core_wait(offset);
          timed_trigger(word, accept, expected, first, handshake);
        end
        pulse_reset(0, 4);
      join
      seen = decision_order("ingest reset", model.restart_seen_at, first, handshake, accept, expected);
      reset_hits[seen] = accept;
      if (accept) begin
        cap = model.last_capture();
        wait_capture(cap, 20000);
        capture_status(cap, 2, $sformatf("capture with an ingest reset seen in cycle %0d", seen));
      end
      ing_idle(4);
      lock_parser();
      send_length(1);
      send_frames(1);
      core_wait(40);
    end
    check_sweep("ingest reset", reset_hits, -3, 9);
  endtask

  // core reset alone
  task automatic run_reset_core();
    honfleur_drb_capture cap;
    bit [23:0] t;
    bit [23:0] first;

    start_up();
    load_set(0);
    configure(64);
    send_length(12);
    next_sample = 24'h7FFFF0;
    send_frames(60);
    stream_frames(112);
    core_wait(60);
    t = newest() - 24'd8;
    start_capture(trigger_word(t, 16'd300, 0, 8'h21), "capture before core reset", cap);
    core_wait(5000);

    // mid-capture, frames still arriving as the reset falls
    fork
      pulse_reset(1, 700);
      begin
        core_wait(30);
        stop_stream();
      end
    join
    wait (core_sync2 == 1);
    expect_trigger(trigger_word(t, 16'd0, 0, 8'h22), 0, "trigger in the first cycle after core reset");
    if (!cap.cut)
      report_error("capture not cut by core reset");

    // the last ingest item before the reset is a capture length, held over a reset
    core_wait(60);
    send_length(7);
    ing_idle(40);
    fork
      pulse_reset(1, 60);
      begin
        core_wait(20);
        trigger_queue.push_back(trigger_word(t, 16'd0, 0, 8'h23));
      end
    join
    while (trigger_results.size() < 3)
      @(posedge core_clk);
    core_wait(60);

    // a pending double-bit mask must not reach the first ring word after the reset
    send_inversion((39'h1 << 6) | (39'h1 << 21));
    send_length(9);
    send_length(5);
    ing_idle(40);
    pulse_reset(1, 60);
    core_wait(60);

    // every configuration value is at its reset value now
    load_set(0, 600);
    next_sample = 24'h000200;
    send_frames(40);
    core_wait(60);
    start_capture(trigger_word(24'h00020F, 16'd999, 0, 8'h24), "capture from the first frame after core reset", cap);
    if (cap.steps != 64)
      report_error("model capture length is not the reset value");
    send_frames(70);
    wait_capture(cap, 40000);
    capture_status(cap, 0, "capture after core reset");

    // a frame whose first words are lost in core reset never opens the window
    first = next_sample + 24'd100;
    fork
      pulse_reset(1, 200);
      begin
        core_wait(60);
        ing_word(header(0, first));
        for (int w = 0; w < 10; w++)
          ing_word(payload_word(0));
        ing_idle(1);
      end
    join
    ing_idle(15);
    for (int w = 10; w < 32; w++)
      ing_word(payload_word(0));
    next_sample = first + 24'd1;
    send_frames(3);
    load_set(0);
    send_length(2);
    ing_idle(20);
    expect_trigger(trigger_word(first + 24'd15, 16'd0, 0, 8'h25), 0, "oldest sample in a frame cut by core reset");
    start_capture(trigger_word(first + 24'd16, 16'd0, 0, 8'h26), "oldest whole frame after core reset", cap);
    send_frames(20);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture from the oldest whole frame");
  endtask

  // output reset alone with a credit-checking formatter
  task automatic run_reset_out();
    honfleur_drb_capture cap;
    int accepted;

    start_up();
    load_set(0);
    configure(64);
    send_length(30);
    next_sample = 24'h123456;
    send_frames(50);
    core_wait(60);
    credit_window = 6;
    start_capture(trigger_word(newest() - 24'd4, 16'd200, 0, 8'h31), "capture before output reset", cap);
    core_wait(5000);

    // frames keep coming, the credit window keeps credits outstanding
    stream_frames(112);
    credit_probe = 1;
    fork
      pulse_reset(2, 40);
      begin
        repeat (25) @(negedge out_clk);
        expect_trigger(trigger_word(newest() - 24'd4, 16'd200, 0, 8'h32), 0, "trigger in output reset");
      end
    join
    if (!cap.cut)
      report_error("capture not cut by output reset");
    // the first credit after reset comes in the first cycle that may take it
    credit_budget = 40;
    credit_window = 40;
    core_wait(300);
    if (probes_sent == 0)
      report_error("bench: no credit offered in the last cycle of output reset");
    start_capture(trigger_word(newest() - 24'd4, 16'd200, 0, 8'h33), "capture after output reset", cap);
    wait_words(40, 20000);
    core_wait(400);
    if (words_taken != 40)
      report_error($sformatf("%0d words sent for 40 credits after output reset", words_taken));
    credit_budget = -1;
    credit_window = 32;
    wait_capture(cap, 20000);
    stop_stream();
    capture_status(cap, 0, "capture after output reset");

    // an output reset that the core sees while a trigger is decided: refused, or cut with no trailer
    send_length(1);
    ing_idle(20);
    accepted = 0;
    for (int offset = 0; offset < 14; offset++) begin
      bit accept;
      int expected;
      @(negedge out_clk);
      fork
        begin
          core_wait(offset);
          trigger(trigger_word(newest() - 24'd4, 16'd200, 0, 8'(8'h40 + offset)), accept, expected);
        end
        pulse_reset(2, 4);
      join
      if (accept) begin
        accepted++;
        if (!model.last_capture().cut)
          report_error($sformatf("capture accepted %0d cycles before an output reset was not cut", offset));
      end
      core_wait(100);
      start_capture(trigger_word(newest() - 24'd4, 16'd200, 0, 8'(8'h60 + offset)), "capture after the reset",
                    cap);
      wait_capture(cap, 20000);
      capture_status(cap, 0, "capture after an output reset in a trigger decision");
    end
    $display("output reset sweep: %0d of 14 triggers accepted", accepted);
  endtask

  // a reload of the set in use is dropped, other sets and tables wait their turn
  task automatic run_reload();
    honfleur_drb_capture first;
    honfleur_drb_capture cap;
    bit load_hits[int];

    start_up();
    load_set(0);
    configure(128);
    send_length(40);
    next_sample = 24'h400000;
    send_frames(90);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd30, 16'd180, 0, 8'h41), "capture on set 0", first);
    core_wait(500);
    load_set(0, 100);
    load_set(1);
    send_delays_random(3000);
    send_scales_random(4, 30);
    send_length(6);
    send_frames(14);
    if (first.trailer_seen)
      report_error("capture ended before the reloads were sent");
    wait_capture(first, 20000);
    capture_status(first, 0, "capture during reloads");

    core_wait(60);
    start_capture(trigger_word(newest() - 24'd20, 16'd400, 1, 8'h42), "capture on the new set 1", cap);
    wait_capture(cap, 20000);
    start_capture(trigger_word(newest() - 24'd20, 16'd400, 0, 8'h43), "set 0 kept its taps", cap);
    wait_capture(cap, 20000);

    // a trigger on a set being loaded
    fork
      load_set(2);
      begin
        core_wait(2000);
        expect_trigger(trigger_word(newest() - 24'd20, 16'd400, 2, 8'h44), 0, "set 2 while it loads");
      end
    join
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd20, 16'd400, 2, 8'h45), "set 2 loaded", cap);
    wait_capture(cap, 20000);

    // 260 loads dropped in one capture saturate the trailer's count at 255
    send_frames(150);
    send_length(110);
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd125, 16'd0, 1, 8'h46), "capture under 260 dropped loads", cap);
    for (int i = 0; i < 260; i++)
      send_segment(1, 0, 1000);
    ing_idle(20);
    wait_capture(cap, 40000);
    capture_status(cap, 0, "capture under 260 dropped loads");

    // A load of the trigger's set whose tap h_3 reaches the core in each cycle from before the presentation to
    // after the handshake. The refused triggers come first, so the accepted captures use the taps of the last
    // load that went ahead.
    send_length(1);
    ing_idle(20);
    for (int offset = 32; offset >= 17; offset--) begin
      bit accept;
      int expected;
      longint first;
      longint handshake;
      int seen;
      bit [63:0] word;
      word = trigger_word(newest() - 24'd20, 16'd400, 2, 8'(8'hC0 + offset));
      @(negedge ing_clk);
      fork
        begin
          core_wait(offset);
          timed_trigger(word, accept, expected, first, handshake);
        end
        load_set(2, 500 + 1000 * offset);
      join
      seen = decision_order("load of the trigger's set", model.load_seen_at, first, handshake, accept, expected);
      load_hits[seen] = accept;
      if (accept) begin
        cap = model.last_capture();
        wait_capture(cap, 20000);
        capture_status(cap, 0, $sformatf("capture with a load seen in cycle %0d", seen));
        if (cap.trailer_dropped != 1)
          report_error($sformatf("load seen in cycle %0d after the accept: trailer counts %0d dropped loads", seen,
                                 cap.trailer_dropped));
        if (!model.loaded[2])
          report_error("set 2 unloaded by a load that met the set in use");
      end
      else if (!model.loaded[2])
        report_error($sformatf("load seen in cycle %0d before a refusal did not complete", seen));
      ing_idle(20);
    end
    check_sweep("load", load_hits, -3, 9);
  endtask

  // window restarts mid-capture
  task automatic run_restart();
    honfleur_drb_capture cap;
    int accepted;
    int refused;

    start_up();
    load_set(3);
    configure(100);
    send_length(20);
    next_sample = 24'hABCDE0;
    send_frames(60);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd10, 16'd200, 3, 8'h51), "capture before a forward gap", cap);
    send_frames(10, 112);
    next_sample = next_sample + 24'd40;
    send_frames(1);
    expect_trigger(trigger_word(newest() - 24'd10, 16'd200, 3, 8'h52), 0, "trigger after a forward gap");
    wait_capture(cap, 20000);
    capture_status(cap, 2, "forward gap");

    send_frames(60);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd10, 16'd200, 3, 8'h53), "capture before a backward step", cap);
    send_frames(12, 112);
    next_sample = next_sample - 24'd100;
    send_frames(2);
    wait_capture(cap, 20000);
    capture_status(cap, 2, "backward step");

    send_frames(60);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd5, 16'd200, 3, 8'h54), "capture on the restarted window", cap);
    send_frames(60, 112);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on the restarted window");

    // the index just written comes again while the capture waits for the next one
    start_capture(trigger_word(newest() - 24'd3, 16'd0, 3, 8'h55), "capture that waits for the writer", cap);
    core_wait(6000);
    send_frames(1);
    core_wait(1500);
    if (cap.data_seen != 5 * 32)
      report_error($sformatf("%0d data words before the repeated index, wanted 160", cap.data_seen));
    next_sample = next_sample - 24'd1;
    send_frames(2);
    wait_capture(cap, 20000);
    capture_status(cap, 2, "repeated index");

    // a restart that reaches the ring while a trigger is decided refuses it or aborts the capture
    send_length(2);
    ing_idle(20);
    send_frames(2);
    accepted = 0;
    refused = 0;
    for (int offset = 0; offset < 40; offset++) begin
      bit accept;
      int expected;
      bit [23:0] t;
      t = newest() + 24'd17;
      @(negedge ing_clk);
      fork
        begin
          core_wait(offset);
          trigger(trigger_word(t, 16'd0, 3, 8'(offset)), accept, expected);
        end
        begin
          next_sample = next_sample + ((offset % 2 == 1) ? 24'd5 : -24'd3);
          send_frames(1);
        end
      join
      if (accept) begin
        accepted++;
        cap = model.last_capture();
        wait_capture(cap, 20000);
        capture_status(cap, 2, $sformatf("trigger %0d cycles from a restart", offset));
      end
      else
        refused++;
      core_wait(40);
    end
    $display("restart sweep: %0d triggers accepted and aborted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0)
      report_error("the restart sweep did not cross the trigger decision");

    // a forward gap, then a backward step, whose first word the core sees in each cycle around the decision
    for (int kind = 0; kind < 2; kind++) begin
      bit gap_hits[int];
      for (int offset = 23; offset >= 8; offset--) begin
        bit accept;
        int expected;
        longint first;
        longint handshake;
        int seen;
        bit [63:0] word;
        word = trigger_word(newest() + 24'd17, 16'd0, 3, 8'(8'hD0 + offset));
        @(negedge ing_clk);
        fork
          begin
            core_wait(offset);
            timed_trigger(word, accept, expected, first, handshake);
          end
          begin
            next_sample = next_sample + (kind == 0 ? 24'd5 : -24'd3);
            send_frames(1);
          end
        join
        seen = decision_order(kind == 0 ? "forward gap" : "backward step", model.restart_seen_at, first, handshake,
                              accept, expected);
        gap_hits[seen] = accept;
        if (accept) begin
          cap = model.last_capture();
          wait_capture(cap, 20000);
          capture_status(cap, 2, $sformatf("capture with a restart seen in cycle %0d", seen));
        end
        core_wait(40);
      end
      check_sweep(kind == 0 ? "forward gap" : "backward step", gap_hits, -3, 9);
    end
  endtask

  // the youngest channel catches the writer and waits
  task automatic run_catchup();
    honfleur_drb_capture cap;
    int waits;

    start_up();
    load_set(1);
    configure(40);
    send_length(24);
    next_sample = 24'h0F0000;
    send_frames(60);
    core_wait(60);
    start_capture(trigger_word(newest() + 24'd4, 16'd600, 1, 8'h61), "capture ahead of the writer", cap);
    stream_frames(112);
    wait_capture(cap, 60000);
    stop_stream();
    capture_status(cap, 0, "capture that catches the writer");
    waits = 0;
    for (int m = 1; m < cap.first_word_at.size(); m++)
      if (cap.first_word_at[m] - cap.first_word_at[m - 1] > 300)
        waits++;
    $display("catchup: %0d of %0d output steps waited for the writer", waits, cap.first_word_at.size() - 1);
    if (waits == 0)
      report_error("the capture never waited for the writer");

    // frames back to back write a bank every fourth cycle, so reads meet writes on their bank, and each phase
    // of the capture against the ingest clock must still give 256 cycles a step, within an output clock cycle.
    send_length(8);
    ing_idle(20);
    stream_frames(33);
    core_wait(300);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge ing_clk);
      core_wait(phase);
      start_capture(trigger_word(newest() - 24'd20, 16'd0, 1, 8'(8'h62 + phase)), "capture under burst writes", cap);
      wait_capture(cap, 20000);
      capture_status(cap, 0, "capture under burst writes");
      if (cap.first_word_at.size() != 8)
        report_error($sformatf("capture under burst writes showed %0d output steps", cap.first_word_at.size()));
      else
        for (int m = 1; m < 8; m++)
          if (cap.first_word_at[m] - cap.first_word_at[m - 1] > 259 ||
              cap.first_word_at[m] - cap.first_word_at[0] > 256 * m + 3)
            report_error($sformatf("burst writes, phase %0d: output step %0d came %0d core cycles after step 0", phase,
                                   m, cap.first_word_at[m] - cap.first_word_at[0]));
    end
    stop_stream();
  endtask

  // edges of the accept window and the overwrite guard under credit starvation
  task automatic run_window();
    honfleur_drb_capture cap;
    bit [23:0] start;
    bit [23:0] edge_sample;
    bit [23:0] t_min;
    int delay;
    int words_before;
    bit [15:0] delays[64];
    bit [23:0] held;

    start_up();
    credit_window = 4;
    load_set(0);
    configure(200);
    send_length(4);
    core_wait(60);
    expect_trigger(trigger_word(24'd100, 16'd0, 0, 8'h70), 0, "empty window");
    next_sample = 24'h3FFF00;
    start = next_sample;
    send_frames(60, 33, 1);
    core_wait(60);

    // with DM 0 the oldest sample needed in a young window is T - 15
    expect_trigger(trigger_word(start + 24'd14, 16'd0, 0, 8'h71), 0, "one sample before a young window");
    start_capture(trigger_word(start + 24'd15, 16'd0, 0, 8'h72), "oldest edge of a young window", cap);
    wait_capture(cap, 20000);

    // at most one ring depth ahead of the writer
    expect_trigger(trigger_word(newest() + 24'd528, 16'd0, 0, 8'h73), 0, "513 samples ahead");
    start_capture(trigger_word(newest() + 24'd527, 16'd0, 0, 8'h74), "512 samples ahead", cap);
    core_wait(300);
    next_sample = next_sample + 24'd3;
    send_frames(1);
    wait_capture(cap, 20000);
    capture_status(cap, 2, "waiting capture after a forward gap");

    // fill the ring so that the window is capped at 508
    start = next_sample;
    send_frames(515);
    core_wait(60);
    delay = int'(model.delay_of(16'd2000, model.k_max()));
    edge_sample = newest() - 24'd508;
    expect_trigger(trigger_word(edge_sample + 24'd15 + 24'(delay) - 24'd1, 16'd2000, 0, 8'h75), 0,
                   "one sample beyond the oldest edge");

    // starved: the header and three words leave, the capture stops in output step 0
    send_length(2);
    ing_idle(20);
    credit_budget = 0;
    words_before = words_taken;
    start_capture(trigger_word(edge_sample + 24'd15 + 24'(delay), 16'd2000, 0, 8'h76), "oldest edge", cap);
    t_min = cap.t_min;
    core_wait(6000);
    if (words_taken - words_before != 4)
      report_error($sformatf("%0d words sent for 4 credits", words_taken - words_before));
    while (newest() != t_min + 24'd511) begin
      send_frames(1);
      core_wait(40);
    end
    core_wait(600);
    credit_budget = -1;
    wait_capture(cap, 20000);
    capture_status(cap, 0, "starved capture one frame short of the guard");

    edge_sample = newest() - 24'd508;
    core_wait(300);
    credit_budget = 0;
    start_capture(trigger_word(edge_sample + 24'd15 + 24'(delay), 16'd2000, 0, 8'h77), "oldest edge again", cap);
    t_min = cap.t_min;
    core_wait(6000);
    while (newest() != t_min + 24'd512) begin
      send_frames(1);
      core_wait(40);
    end
    core_wait(600);
    credit_budget = -1;
    wait_capture(cap, 20000);
    capture_status(cap, 1, "guard at the first overwritten sample");

    // channel 1 one sample older than channel 0 in its bank, so only the oldest channel can fire the guard
    for (int c = 0; c < 64; c++)
      delays[c] = 0;
    delays[1] = 16'd66;
    send_table(2, delays);
    ing_idle(20);
    for (int short_of = 1; short_of >= 0; short_of--) begin
      edge_sample = newest() - 24'd508;
      core_wait(300);
      credit_budget = 0;
      start_capture(trigger_word(edge_sample + 24'd16, 16'd1000, 0, 8'(8'h79 + short_of)), "one channel older", cap);
      t_min = cap.t_min;
      if (t_min != edge_sample + 24'd15)
        report_error("bench: channel 1 is not one sample older");
      core_wait(6000);
      while (newest() != t_min + 24'd512 - 24'(short_of)) begin
        send_frames(1);
        core_wait(40);
      end
      core_wait(600);
      credit_budget = -1;
      wait_capture(cap, 20000);
      capture_status(cap, short_of ? 0 : 1, short_of ? "one frame short of the oldest channel's guard" :
                     "guard on the oldest channel's first overwritten sample");
    end

    // ring writes that land while a trigger on the oldest edge is decided
    send_length(2);
    ing_idle(20);
    held = next_sample;
    ing_word(header(0, held));
    for (int w = 0; w < 31; w++)
      ing_word(payload_word(0));
    ing_idle(1);
    for (int point = 0; point < 36; point++) begin
      bit accept;
      int expected;
      int variant;
      int offset;
      bit [23:0] t;
      variant = point % 3;
      offset = point / 3;
      if (variant == 2)
        t = held - 24'd508 + 24'd15;
      else
        t = held - 24'd1 - 24'(variant == 1 ? 509 : 508) + 24'd15;
      @(negedge ing_clk);
      fork
        begin
          core_wait(variant == 2 ? offset + 8 : offset);
          trigger(trigger_word(t, 16'd0, 0, 8'(8'h80 + point)), accept, expected);
        end
        begin
          ing_word(payload_word(0));
          ing_word(header(0, held + 24'd1));
          ing_word(payload_word(0));
          ing_idle(1);
        end
      join
      if (variant == 1 && accept)
        report_error($sformatf("trigger at d = 509 accepted with word 31 landing %0d cycles on", offset));
      if (variant == 2 && !accept)
        report_error($sformatf("trigger at d = 508 refused with word 0 landing %0d cycles on", offset));
      if (accept) begin
        cap = model.last_capture();
        wait_capture(cap, 20000);
        capture_status(cap, 0, "capture decided while the ring was written");
      end
      for (int w = 1; w < 32; w++)
        ing_word(payload_word(0));
      held = held + 24'd2;
      ing_word(header(0, held));
      for (int w = 0; w < 31; w++)
        ing_word(payload_word(0));
      ing_idle(1);
    end
    ing_word(payload_word(0));
    ing_idle(1);
    next_sample = held + 24'd1;

    // the writer overtakes the oldest live sample of a capture that reads 494 samples behind it, and the
    // trigger phase is swept over the cycles in which the guard's write meets a read of bank 0.
    credit_window = 32;
    send_length(30);
    ing_idle(20);
    for (int phase = 66; phase < 78; phase++) begin
      bit [23:0] t;
      t = newest() - 24'd494 + 24'd15;
      fork
        send_frames(50);
        begin
          core_wait(phase);
          start_capture(trigger_word(t, 16'd0, 0, 8'(phase)), "capture that the writer overtakes", cap);
        end
      join
      wait_capture(cap, 20000);
      capture_status(cap, 1, "writer overtakes the oldest live sample");
    end
  endtask

  // single and double errors through the diagnostic packet
  task automatic run_secded();
    honfleur_drb_capture cap;
    bit [23:0] base;

    start_up();
    load_set(2);
    configure(32);
    send_length(16);
    next_sample = 24'h020000;
    send_frames(30);
    base = next_sample;
    send_inversion(39'h1 << 5);
    send_frames(1);
    send_frames(2);
    send_inversion(39'h1 << 35);
    send_frames(1);
    send_frames(1);
    send_inversion((39'h1 << 2) | (39'h1 << 17));
    send_frames(1);
    send_frames(3);
    send_inversion((39'h1 << 3) | (39'h1 << 36));
    send_frames(1);
    send_inversion((39'h1 << 31) | (39'h1 << 0));
    send_frames(1);
    send_inversion(39'h1 << 38);
    send_frames(1);
    send_inversion(39'h1 << 7);
    send_inversion((39'h1 << 7) | (39'h1 << 12));
    send_frames(1);
    send_inversion((39'h1 << 20) | (39'h1 << 33));
    send_inversion((39'h1 << 20) | (39'h1 << 33));
    send_frames(1);
    send_inversion(39'h1 << 1);
    send_inversion(39'h1 << 30);
    send_frames(1);
    send_frames(30);
    core_wait(60);
    start_capture(trigger_word(base + 24'd4, 16'd100, 2, 8'h81), "capture over inverted words", cap);
    wait_capture(cap, 30000);
    capture_status(cap, 0, "capture over inverted words");
    start_capture(trigger_word(base + 24'd12, 16'd0, 2, 8'h82), "second capture over inverted words", cap);
    wait_capture(cap, 30000);
    capture_status(cap, 0, "second capture over inverted words");
  endtask

  // back-to-back triggers and the handshake bound
  task automatic run_triggers();
    honfleur_drb_capture cap;
    bit [63:0] words[$];
    bit [15:0] zeros[64];

    start_up();
    load_set(0);
    configure(64);
    send_length(3);
    next_sample = 24'hFFFFE0;
    send_frames(120);
    core_wait(60);

    // held trig_valid over five triggers, the first refused on an unloaded set
    trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd100, 3, 8'h91));
    trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h92));
    trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h93));
    trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h94));
    trigger_queue.push_back(trigger_word(24'd5, 16'd100, 0, 8'h95));
    while (trigger_results.size() < 5)
      @(posedge core_clk);
    if (trigger_results[0] != 0 || trigger_results[1] != 1 || trigger_results[2] != 0 || trigger_results[3] != 0 ||
        trigger_results[4] != 0)
      report_error("back-to-back triggers: wanted refused, accepted, refused, refused, refused");
    cap = model.last_capture();
    wait_capture(cap, 20000);

    // the next trigger right after the trailer is seen
    start_capture(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h96), "trigger after the trailer", cap);
    expect_trigger(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h97), 0, "trigger right after an accept");
    wait_capture(cap, 20000);

    // a capture with no output steps sends a header and a trailer
    send_length(0);
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd5, 16'd100, 0, 8'h98), "capture of length 0", cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture of length 0");

    // triggers while frames stream
    send_length(2);
    ing_idle(20);
    stream_frames(40);
    for (int i = 0; i < 6; i++) begin
      bit accept;
      int expected;
      trigger(trigger_word(newest() - 24'(random_range(18, 60)), 16'(random_range(0, 400)), 0, 8'(i)), accept,
              expected);
      core_wait(random_range(1, 400));
    end
    stop_stream();
    foreach (model.captures[i])
      wait_capture(model.captures[i], 20000);

    // a delay table that completes while refused triggers follow each other takes effect between two of
    // them, so the last one, which only the new K_max lets in, must be accepted.
    for (int c = 0; c < 64; c++)
      zeros[c] = 0;
    fork
      send_table(2, zeros);
      begin
        core_wait(150);
        for (int i = 0; i < 60; i++)
          trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd100, 3, 8'hB0));
        trigger_queue.push_back(trigger_word(newest() - 24'd5, 16'd16000, 0, 8'hB1));
      end
    join
    while (trigger_queue.size() > 0 || trigger_busy)
      @(posedge core_clk);
    if (!trigger_results[trigger_results.size() - 1])
      report_error("trigger after a table committed between refused triggers was refused");
    cap = model.last_capture();
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on the new delay table");
  endtask

  // bad headers followed by payload that looks like configuration
  task automatic run_resync();
    honfleur_drb_capture cap;

    start_up();
    load_set(0);
    configure(64);
    send_length(6);
    next_sample = 24'h555500;
    send_frames(30);

    ing_word(32'h5A000000);
    ing_word(header(3, 0));
    for (int w = 0; w < 64; w++)
      ing_word({16'hffff, 16'h7fff});
    send_frames(4);
    ing_word(header(9, 0));
    ing_word(header(2, 0));
    for (int w = 0; w < 64; w++)
      ing_word({16'h0, 16'hffff});
    ing_word(header(3, 0));
    for (int w = 0; w < 64; w++)
      ing_word({16'h0, 16'h0001});
    send_frames(4);
    ing_word(header(4, 24'h010000));
    ing_word(header(3, 0));
    send_frames(60);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd12, 16'd250, 0, 8'hA1), "capture after bad headers", cap);
    send_frames(30, 112);
    wait_capture(cap, 30000);
    capture_status(cap, 0, "capture after bad headers");
  endtask

  // a seeded mix of frames, tables, loads, lengths, credit limits, restarts and triggers
  task automatic run_random();
    honfleur_drb_capture cap;
    int actions;

    start_up();
    load_set(0);
    load_set(1);
    configure(96);
    send_length(6);
    next_sample = 24'(random32());
    send_frames(80);
    actions = 0;

    while (core_cycle < 150000) begin
      int choice;
      choice = random_range(0, 99);
      actions++;
      if (choice < 35)
        send_frames(random_range(1, 12), random_range(0, 1) ? 33 : random_range(40, 160));
      else if (choice < 40) begin
        send_delays_random(random_range(0, 4000));
        ing_idle(20);
      end
      else if (choice < 45) begin
        send_scales_random(random_range(0, 20), random_range(20, 200));
        ing_idle(20);
      end
      else if (choice < 50) begin
        send_length(random_range(0, 12));
        ing_idle(20);
      end
      else if (choice < 54) begin
        int set;
        set = random_range(0, 3);
        if (!model.in_use(set)) begin
          load_set(set, random_range(100, 32767));
          ing_idle(20);
        end
      end
      else if (choice < 58)
        credit_window = random_range(1, 40);
      else if (choice < 61) begin
        next_sample = next_sample + 24'(random_range(-200, 200));
        send_frames(random_range(20, 60));
      end
      else if (choice < 63) begin
        send_inversion(random_range(0, 1) ? 39'h1 << random_range(0, 38) :
                       (39'h1 << random_range(0, 18)) | (39'h1 << random_range(19, 38)));
        send_frames(1);
      end
      else begin
        bit accept;
        int expected;
        trigger(trigger_word(newest() - 24'(random_range(-20, 60)), 16'(random_range(0, 700)),
                             random_range(0, 3), 8'(actions)), accept, expected);
        core_wait(random_range(0, 2000));
      end
    end

    credit_window = 32;
    send_frames(40);
    foreach (model.captures[i])
      wait_capture(model.captures[i], 40000);
    $display("random: %0d actions, %0d captures", actions, model.captures.size());
  endtask

  initial begin
    model = new();
    errors = 0;
    core_cycle = 0;
    out_words_total = 0;
    credit_probe = 0;
    probes_sent = 0;
    trigger_busy = 0;
    streaming = 0;
    held_data = 0;
    held_ctrl = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_state = 32'h9E3779B9;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h2545F491 + 1;
    else
      for (int i = 0; i < test_name.len(); i++)
        random_state = random_state * 31 + int'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    model.verbose = $test$plusargs("verbose");

    case (test_name)
      "workload": run_workload();
      "reset_ing": run_reset_ing();
      "reset_core": run_reset_core();
      "reset_out": run_reset_out();
      "reload": run_reload();
      "restart": run_restart();
      "catchup": run_catchup();
      "window": run_window();
      "secded": run_secded();
      "triggers": run_triggers();
      "resync": run_resync();
      "random": run_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    core_wait(100);
    finish_run();
  end

endmodule
