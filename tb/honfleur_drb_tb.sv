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
  logic out_credit_ready;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  honfleur_drb dut (
    .core_clk         (core_clk),
    .ing_clk          (ing_clk),
    .out_clk          (out_clk),
    .core_rst_n       (core_rst_n),
    .ing_rst_n        (ing_rst_n),
    .out_rst_n        (out_rst_n),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .trig_valid       (trig_valid),
    .trig_data        (trig_data),
    .trig_ready       (trig_ready),
    .trig_accept      (trig_accept),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_ctrl         (out_ctrl),
    .out_credit       (out_credit),
    .out_credit_ready (out_credit_ready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  honfleur_drb_model model;
  string test_name;
  int errors;
  longint core_cycle;
  longint max_cycles;
  string run_name;
  longint test_start;
  longint test_words;
  int test_errors;
  string failed_tests;
  int error_limit;
  int unsigned random_state;

  real core_period;
  real out_period;

  // clocks
  initial begin
    core_period = 0.888889;
    void'($value$plusargs("period_ns=%f", core_period));
    out_period = 2.56;
  end

  // core_rst_n edges placed on a core_clk edge
  bit core_rise_on_edge = 0;
  bit core_fall_on_edge = 0;

  // ing_clk is core_clk divided by four from the same edges
  initial begin
    int phase;
    phase = 0;
    #1;
    forever begin
      // a rise made before the edge, which the synchronizer takes at that edge
      if (core_rise_on_edge)
        core_rst_n = 1;
      core_rise_on_edge = 0;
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

  // A fall made after the edge, which the synchronizer takes only at the next one. The nonblocking assignment
  // stands in an always block because a simulator may run one in an initial block as a blocking one.
  always @(posedge core_clk)
    if (core_fall_on_edge) begin
      core_rst_n <= 0;
      core_fall_on_edge <= 0;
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
    model.core_cycle_end(core_cycle, !core_sync2);
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    if (core_cycle - test_start > max_cycles) begin
      report_error("watchdog: run too long");
      finish_run();
    end
    if (errors + model.errors > error_limit) begin
      $display("stopping after %0d errors", errors + model.errors);
      finish_run();
    end
  end

  logic ing_reset_at_edge = 1;

  // ingest words held back from the model up to core cycle model_hold_until, then given to it in order
  longint model_hold_until = -1;
  bit [31:0] held_words[$];

  // words taken while a test watches, with the core cycle that each ing_clk edge ends
  bit watch_words = 0;
  longint watched_at[$];
  bit [31:0] watched_word[$];

  always @(posedge ing_clk) begin
    ing_reset_at_edge <= !ing_sync2;
    if (!ing_sync2 && !ing_reset_at_edge)
      model.ingest_reset(core_cycle);
    if (core_cycle > model_hold_until)
      while (held_words.size() > 0)
        model.ingest_word(core_cycle, held_words.pop_front());
    if (ing_sync2 && ing_valid && core_cycle <= model_hold_until)
      held_words.push_back(ing_data);
    else if (ing_sync2 && ing_valid)
      model.ingest_word(core_cycle, ing_data);
    if (watch_words && ing_sync2 && ing_valid) begin
      watched_at.push_back(core_cycle);
      watched_word.push_back(ing_data);
    end
    ing_sync1 <= ing_rst_n;
    ing_sync2 <= ing_sync1;
  end

  // output side
  int words_taken;
  logic [63:0] held_data;
  logic held_ctrl;
  longint out_words_total;
  logic credit_ready_seen = 0;
  bit ready_wrong;
  logic [63:0] last_trailer = 0;
  bit taken_in_reset;
  int credits_waited;

  // link formatter, with its own reset synchronizer and a receive buffer of credit_window words
  logic formatter_rst_n = 0;
  logic formatter_sync1 = 0;
  logic formatter_sync2 = 0;
  logic formatter_reset_at_edge = 1;
  int formatter_granted;
  int formatter_received;
  int credit_window = 32;
  int credit_budget = -1;

  int out_edges;

  always @(posedge out_clk) begin
    bit taken;
    out_edges <= out_edges + 1;

    // credit handshake, out_credit_ready sampled at the falling edge before
    taken = out_credit && credit_ready_seen;
    if (out_edges >= 4 && taken && (!out_sync2 || !formatter_sync2)) begin
      if (!taken_in_reset && !out_sync2)
        report_error("credit taken while the output domain is in reset");
      else if (!taken_in_reset)
        report_error("credit taken while the link formatter is in reset");
      taken_in_reset = 1;
    end
    else
      taken_in_reset = 0;
    if (out_edges >= 4 && out_credit && !credit_ready_seen)
      credits_waited++;
    model.credit_edge(core_cycle, !out_sync2, taken);

    // the formatter counts a credit as granted when it is taken
    if (!formatter_sync2) begin
      formatter_granted = 0;
      formatter_received = 0;
    end
    else if (taken) begin
      formatter_granted++;
      if (credit_budget > 0)
        credit_budget--;
    end

    out_reset_at_edge <= !out_sync2;
    if (!out_sync2)
      words_taken <= 0;
    if (!out_sync2 && !out_reset_at_edge)
      model.out_reset(core_cycle);
    if (out_sync2 && out_reset_at_edge)
      model.out_reset_end(core_cycle);
    out_sync1 <= out_rst_n;
    out_sync2 <= out_sync1;
    formatter_reset_at_edge <= !formatter_sync2;
    formatter_sync1 <= formatter_rst_n;
    formatter_sync2 <= formatter_sync1;
  end

  always @(negedge out_clk) begin
    credit_ready_seen = out_credit_ready;

    // out_credit_ready follows the output synchronizer, reported once for each stretch that breaks the rule
    if (out_edges >= 4 && out_credit_ready !== out_sync2) begin
      if (!ready_wrong && out_sync2)
        report_error($sformatf("out_credit_ready %b while the output domain is out of reset", out_credit_ready));
      else if (!ready_wrong)
        report_error($sformatf("out_credit_ready %b while the output domain is in reset", out_credit_ready));
      ready_wrong = 1;
    end
    else
      ready_wrong = 0;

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
      if (^{out_data, out_ctrl} === 1'bx)
        report_error("unknown bits in an output word");
      if (out_ctrl === 1 && out_data[63:60] == 4'h2)
        last_trailer = out_data;
      model.output_word(core_cycle, out_ctrl, out_data);
      if (formatter_reset_at_edge)
        report_error("word sent while the link formatter is in reset");
      formatter_received++;
      if (formatter_sync2 && formatter_received > formatter_granted)
        report_error($sformatf("formatter received word %0d for %0d credits granted", formatter_received,
                               formatter_granted));
    end
    else if (out_valid !== 0)
      report_error("out_valid unknown");
    else if (out_data !== held_data || out_ctrl !== held_ctrl)
      report_error($sformatf("out_data or out_ctrl changed while out_valid is low: %h %b after %h %b", out_data,
                             out_ctrl, held_data, held_ctrl));
    held_data = out_data;
    held_ctrl = out_ctrl;

    // a credit is offered while the buffer has room, and held until it is taken
    out_credit = formatter_sync2 && credit_budget != 0 && formatter_granted - formatter_received < credit_window;
  end

  // every output port once a cycle of its clock, for comparing two designs
  bit dump_ports;

  always @(negedge core_clk)
    if (dump_ports)
      $display("PORTS core %0d %b %b %h", core_cycle, trig_ready, trig_accept, scan_out);

  always @(negedge out_clk)
    if (dump_ports)
      $display("PORTS out %0d %b %b %h %b", out_edges, out_valid, out_ctrl, out_data, out_credit_ready);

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

    // from the first cycle of a core reset, in which core_sync2 is low, to the first cycle after it
    if (core_cycle >= 4 && (!core_sync2 || core_reset_at_edge) && trig_ready !== 0)
      report_error("trig_ready high while the core domain is in reset");
    if (core_cycle >= 4 && (!core_sync2 || core_reset_at_edge) && trig_accept !== 0)
      report_error("trig_accept high while the core domain is in reset");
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

    // a trigger held through a core reset is decided from the first cycle after it
    if (trigger_busy && !core_sync2) begin
      trigger_cycles = 0;
      trigger_first = -1;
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

  task automatic send_taps(input int count, input int amplitude = 32767);
    for (int k = 0; k < count; k++) begin
      bit [15:0] re;
      bit [15:0] im;
      re = 16'(random_range(-amplitude, amplitude));
      im = 16'(random_range(-amplitude, amplitude));
      ing_word({re, im});
    end
  endtask

  task automatic send_segment(input int set, input int channel, input int amplitude, input int words = 16);
    ing_word(header(1, {14'b0, 2'(set), 2'b0, 6'(channel)}));
    send_taps(words, amplitude);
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

  function string outcome(bit accept);
    string text;
    if (accept)
      text = "accepted";
    else
      text = "refused";
    return text;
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
        formatter_rst_n = 0;
        repeat (cycles) @(negedge out_clk);
        out_rst_n = 1;
        formatter_rst_n = 1;
      end
    endcase
  endtask

  // The formatter's reset falls with out_rst_n at a falling edge of out_clk. out_rst_n rises cycles + phase
  // out_clk cycles later, and the formatter's reset offset cycles after that (before it if negative).
  task automatic pulse_output_reset(input int cycles, input real offset, input real phase = 0.0);
    real block_at;
    real formatter_at;
    @(negedge out_clk);
    out_rst_n = 0;
    formatter_rst_n = 0;
    block_at = (real'(cycles) + phase) * out_period;
    formatter_at = block_at + offset * out_period;
    if (formatter_at < block_at) begin
      #(formatter_at);
      formatter_rst_n = 1;
      #(block_at - formatter_at);
      out_rst_n = 1;
    end
    else begin
      #(block_at);
      out_rst_n = 1;
      #(formatter_at - block_at);
      formatter_rst_n = 1;
    end
  endtask

  task automatic start_up();
    repeat (6) @(negedge ing_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge out_clk);
    out_rst_n = 1;
    formatter_rst_n = 1;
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

  function void test_summary();
    if (errors + model.errors > test_errors)
      failed_tests = {failed_tests, " ", test_name};
    if (model.ambiguous_triggers > 0)
      $display("note: %0d trigger decisions were open to either outcome", model.ambiguous_triggers);
    $display("summary: %s, %0d core cycles, %0d output words, %0d captures", test_name, core_cycle - test_start,
             out_words_total - test_words, model.captures.size());
  endfunction

  task automatic finish_run();
    model.final_check();
    test_summary();
    if (errors + model.errors > 0) begin
      $error("%s: %0d errors, failed:%s", run_name, errors + model.errors, failed_tests);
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
    credits_waited = 0;

    // the formatter leaves reset two cycles ahead of the block, so its first credits wait for out_credit_ready
    fork
      pulse_output_reset(40, -2.0);
      begin
        repeat (25) @(negedge out_clk);
        expect_trigger(trigger_word(newest() - 24'd4, 16'd200, 0, 8'h32), 0, "trigger in output reset");
      end
    join
    if (!cap.cut)
      report_error("capture not cut by output reset");
    credit_budget = 40;
    credit_window = 40;
    core_wait(300);
    if (credits_waited == 0)
      report_error("bench: no credit offered while out_credit_ready was low");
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
      core_wait(8);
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

  // Output reset in mid-capture with the formatter's own reset released from five cycles before to five cycles
  // after the block's, in whole cycles and again shifted by 0.35 of a cycle. After each reset the formatter
  // grants one buffer of credits and holds, so the words that follow must use exactly those credits.
  task automatic run_credit_race();
    honfleur_drb_capture cap;
    int steps;
    int waited;

    start_up();
    load_set(0);
    configure(64);
    send_length(6);
    next_sample = 24'h2A0000;
    send_frames(60);
    core_wait(60);
    credit_window = 32;
    steps = 0;
    start_capture(trigger_word(newest() - 24'd30, 16'd100, 0, 8'h00), "capture before the first output reset", cap);

    for (int variant = 0; variant < 2; variant++)
      for (int offset = -5; offset <= 5; offset++) begin
        real shift;
        real phase;
        longint resumed;
        string when;
        shift = variant ? 0.35 : 0.0;
        phase = variant ? 0.3 : 0.0;
        when = $sformatf("formatter released %0.2f cycles after the block", real'(offset) + shift);

        // mid-traffic, two output steps sent
        waited = 0;
        while (cap.data_seen < 64 && !cap.trailer_seen && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
        if (cap.data_seen < 64)
          report_error($sformatf("capture %0d sent %0d data words before the output reset", cap.id, cap.data_seen));

        credits_waited = 0;
        fork
          pulse_output_reset(12, real'(offset) + shift, phase);
          begin
            repeat (4) @(negedge out_clk);
            credit_budget = credit_window;
          end
        join
        if (!cap.cut)
          report_error($sformatf("capture %0d not cut by the output reset", cap.id));
        core_wait(200);
        steps++;
        start_capture(trigger_word(newest() - 24'd30, 16'd100, 0, 8'(steps)), "capture after the output reset",
                      cap);

        // the buffer's worth of words leaves, then the block waits for credits
        waited = 0;
        while ((formatter_received < credit_window || formatter_granted < credit_window) && waited < 6000) begin
          @(posedge core_clk);
          waited++;
        end
        core_wait(300);
        $display("credit race: %s: %0d credits granted, %0d words received", when, formatter_granted,
                 formatter_received);
        if (formatter_granted != credit_window)
          report_error($sformatf("%s: %0d of %0d credits taken", when, formatter_granted, credit_window));
        if (formatter_received != formatter_granted)
          report_error($sformatf("%s: %0d credits granted, %0d words received", when, formatter_granted,
                                 formatter_received));
        if (cap.trailer_seen || cap.cut)
          report_error($sformatf("capture %0d ended while credits were held back", cap.id));
        if (real'(offset) + shift <= -1.0 && credits_waited == 0)
          report_error($sformatf("%s: no credit waited for out_credit_ready", when));

        // full throughput once credits flow again
        resumed = core_cycle;
        credit_budget = -1;
        waited = 0;
        while (cap.first_word_at.size() < 4 && !cap.trailer_seen && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
        for (int m = 2; m < cap.first_word_at.size(); m++)
          if (cap.first_word_at[m - 1] > resumed && cap.first_word_at[m] - cap.first_word_at[m - 1] > 266)
            report_error($sformatf("capture %0d output step %0d came %0d core cycles after step %0d", cap.id, m,
                                   cap.first_word_at[m] - cap.first_word_at[m - 1], m - 1));
        if (cap.first_word_at.size() < 4)
          report_error($sformatf("capture %0d showed %0d output steps after the credits resumed", cap.id,
                                 cap.first_word_at.size()));
      end

    wait_capture(cap, 20000);
    capture_status(cap, 0, "last capture of the credit race");

    // at the end every credit granted is used by a word or still in the block
    credit_budget = 0;
    start_capture(trigger_word(newest() - 24'd30, 16'd100, 0, 8'hFF), "capture that uses the last credits", cap);
    core_wait(15 * 256 + 1500);
    $display("credit race: at the end %0d credits granted, %0d words received", formatter_granted,
             formatter_received);
    if (formatter_received != formatter_granted)
      report_error($sformatf("at the end %0d credits granted, %0d words received", formatter_granted,
                             formatter_received));
    credit_budget = -1;
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture that uses the last credits");
  endtask

  // a core reset in effect from core cycle from up to the cycle before to, the first cycle out of reset
  task automatic core_reset_window(input longint from, input longint to);
    @(negedge core_clk);
    if (core_cycle > from - 2 || to - from < 4)
      report_error($sformatf("bench: core reset from cycle %0d to %0d placed at cycle %0d", from, to, core_cycle));
    while (core_cycle < from - 2)
      @(negedge core_clk);
    core_rst_n = 0;
    while (core_cycle < to - 2)
      @(negedge core_clk);
    core_rst_n = 1;
    while (core_cycle <= to)
      @(negedge core_clk);
    if (model.core_reset_at != from || model.core_reset_end_at != to)
      report_error($sformatf("bench: core reset in cycles %0d to %0d, wanted %0d to %0d", model.core_reset_at,
                             model.core_reset_end_at - 1, from, to - 1));
  endtask

  // A segment sent word after word, with a core reset in effect from cycle seen + fall up to the cycle before
  // seen + rise, where seen is the cycle in which the core sees the segment's tap h_3.
  task automatic segment_under_core_reset(input int set, input int channel, input int fall, input int rise);
    longint header_at;
    header_at = model.segment_header_at;
    fork
      begin
        send_segment(set, channel, 32767);
        ing_idle(1);
      end
      begin
        longint seen;
        while (model.segment_header_at == header_at)
          @(negedge core_clk);
        seen = model.segment_header_at + 16 + longint'(model.load_seen_delay);
        core_reset_window(seen + fall, seen + rise);
        if (channel == 0 && model.load_seen_at != seen)
          report_error($sformatf("bench: h_3 seen in cycle %0d, wanted %0d", model.load_seen_at, seen));
      end
    join
  endtask

  // after a core reset: a capture length and a window of frames
  task automatic reopen_window(input int steps, input int frames = 20);
    send_length(steps);
    send_frames(frames, 33, 1);
    core_wait(60);
  endtask

  // core reset during tap loads
  task automatic run_reset_load();
    honfleur_drb_capture cap;
    int fall[7];
    int rise[7];

    start_up();
    load_set(0);
    load_set(3);
    configure(64);
    send_length(2);
    next_sample = 24'h0C0000;
    send_frames(40);
    core_wait(60);
    start_capture(trigger_word(newest() - 24'd5, 16'd100, 3, 8'h01), "capture before the loads", cap);
    wait_capture(cap, 20000);

    // a core reset after word 100 of a load of set 1, the packet going on, and a trigger in the first cycle after
    for (int c = 0; c < 5; c++)
      send_segment(1, c, 32767);
    send_segment(1, 5, 32767, 15);
    fork
      pulse_reset(1, 40);
      begin
        send_taps(1);
        for (int c = 6; c < 64; c++)
          send_segment(1, c, 32767);
        ing_idle(1);
      end
      begin
        wait (core_sync2 == 0);
        wait (core_sync2 == 1);
        expect_trigger(trigger_word(newest() - 24'd5, 16'd0, 3, 8'h02), 0,
                       "trigger in the first cycle after a core reset");
        if (trigger_firsts[trigger_firsts.size() - 1] != model.core_reset_end_at)
          report_error($sformatf("bench: trigger first presented in cycle %0d, core reset ended in cycle %0d",
                                 trigger_firsts[trigger_firsts.size() - 1], model.core_reset_end_at));
      end
    join
    reopen_window(1);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'h03), 0, "set 1 after a core reset in its load");
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 3, 8'h04), 0, "set 3 after a core reset");

    // A short core reset after word 100 of a load of set 1, between two tap groups of channel 5, so that no tap
    // word is lost and only the reset can end the load.
    for (int c = 0; c < 5; c++)
      send_segment(1, c, 32767);
    segment_under_core_reset(1, 5, 36, 44);
    for (int c = 6; c < 64; c++)
      send_segment(1, c, 32767);
    ing_idle(1);
    reopen_window(1);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'h09), 0,
                   "set 1 after a core reset between two tap groups of its load");

    // a load of set 0 dropped under its capture, then a core reset after its word 100
    load_set(0);
    send_frames(20, 33, 1);
    send_length(8);
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd12, 16'd0, 0, 8'h05), "capture under a dropped load", cap);
    core_wait(500);
    for (int c = 0; c < 5; c++)
      send_segment(0, c, 1000);
    if (model.dropped != 1)
      report_error("bench: the load of set 0 was not dropped");
    send_segment(0, 5, 1000, 15);
    fork
      pulse_reset(1, 40);
      begin
        send_taps(1, 1000);
        for (int c = 6; c < 64; c++)
          send_segment(0, c, 1000);
        ing_idle(1);
      end
    join
    if (!cap.cut)
      report_error("capture not cut by the core reset");
    reopen_window(1);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 0, 8'h06), 0,
                   "set 0 after a core reset in a load dropped under its capture");

    // a dropped load whose capture ends halfway through it, then a trigger on the old taps
    load_set(0);
    send_length(2);
    ing_idle(20);
    start_capture(trigger_word(newest() - 24'd3, 16'd0, 0, 8'h07), "capture under a dropped load", cap);
    core_wait(2000);
    load_set(0, 1000);
    ing_idle(20);
    capture_status(cap, 0, "capture that ends during a dropped load");
    if (cap.trailer_dropped != 1)
      report_error($sformatf("trailer counts %0d dropped loads, wanted 1", cap.trailer_dropped));
    start_capture(trigger_word(newest() - 24'd3, 16'd0, 0, 8'h08), "set 0 on its taps after the dropped load",
                  cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on the taps kept through a dropped load");

    // Core reset edges around cycle s, in which the core sees tap h_3 of a first segment or of a later one. A
    // reset whose last cycle is s - 2 or earlier does not cut a first segment, and one that lasts into s - 1 does.
    fall = '{-8, -7, -6, -5, -1, 0, 1};
    rise = '{-2, -1, 0, 1, 5, 6, 7};
    for (int later = 0; later < 2; later++)
      for (int i = 0; i < 7; i++) begin
        int channel;
        bit want;
        string placement;
        channel = later ? 7 : 0;
        placement = $sformatf("core reset in cycles s%0d to s%0d", fall[i], rise[i] - 1);
        if (rise[i] - 1 >= 0)
          placement = $sformatf("core reset in cycles s%0d to s+%0d", fall[i], rise[i] - 1);
        if (fall[i] >= 0)
          placement = $sformatf("core reset in cycles s+%0d to s+%0d", fall[i], rise[i] - 1);
        for (int c = 0; c < channel; c++)
          send_segment(1, c, 32767);
        segment_under_core_reset(1, channel, fall[i], rise[i]);
        for (int c = channel + 1; c < 64; c++)
          send_segment(1, c, 32767);
        ing_idle(1);
        reopen_window(1);
        want = channel == 0 && rise[i] <= -1;
        expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'(8'h10 + 8 * later + i)), want,
                       $sformatf("set 1 after a %s, s seeing h_3 of channel %0d", placement, channel));
        $display("%s, s seeing h_3 of channel %0d: trigger on set 1 %s, wanted %s", placement, channel,
                 outcome(trigger_results[trigger_results.size() - 1]), outcome(want));
        cap = model.last_capture();
        if (want && cap != null && cap.tag == 8'(8'h10 + 8 * later + i)) begin
          wait_capture(cap, 20000);
          capture_status(cap, 0, $sformatf("capture on a load after a %s", placement));
        end
      end
  endtask

  // a load of set 1 in progress, then a first segment of set 2 cut short before its tap h_3
  task automatic run_load_cut();
    honfleur_drb_capture cap;

    start_up();
    load_set(2);
    load_set(0);
    configure(64);
    send_length(1);
    next_sample = 24'h0E0000;
    send_frames(40);
    core_wait(60);

    // by the ingest reset, the rest of set 1's load following: set 1 unloaded, set 2 keeps its taps and stays
    // loaded
    for (int words = 1; words <= 3; words += 2) begin
      load_set(1, 32767, 20);
      send_segment(2, 0, 32767, words);
      ing_idle(2);
      pulse_reset(0, 4);
      ing_idle(4);
      lock_parser();
      for (int c = 21; c < 64; c++)
        send_segment(1, c, 32767);
      reopen_window(1);
      expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'(8'h20 + words)), 0,
                     $sformatf("set 1 after an ingest reset %0d words into a first segment of set 2", words));
      start_capture(trigger_word(newest() - 24'd2, 16'd0, 2, 8'(8'h30 + words)),
                    $sformatf("set 2 after its first segment was cut %0d words in", words), cap);
      wait_capture(cap, 20000);
      capture_status(cap, 0, "capture on the taps that set 2 kept");
    end

    // by a core reset over the rest of set 2's first segment, the rest of set 1's load and more segments of set 2
    // following: both sets unloaded
    load_set(1, 32767, 20);
    segment_under_core_reset(2, 0, -10, 50);
    for (int c = 21; c < 64; c++)
      send_segment(1, c, 32767);
    for (int c = 1; c < 5; c++)
      send_segment(2, c, 32767);
    ing_idle(1);
    reopen_window(1);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'h41), 0, "set 1 after a core reset cut its load");
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 2, 8'h42), 0,
                   "set 2 after a core reset over the h_3 of its first segment");

    // a core reset that ends before the core sees set 2's h_3: set 2's load goes ahead on all its taps
    load_set(1, 32767, 20);
    segment_under_core_reset(2, 0, -10, -2);
    for (int c = 1; c < 64; c++)
      send_segment(2, c, 32767);
    ing_idle(1);
    reopen_window(1);
    expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'h43), 0, "set 1 after a core reset cut its load");
    start_capture(trigger_word(newest() - 24'd2, 16'd0, 2, 8'h44), "set 2 after a core reset that ended before h_3",
                  cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture on the new taps of set 2");

    // with no reset, a first segment of set 2 ends the load of set 1 at its tap h_3, also when it is dropped
    // because set 2 is in use
    for (int in_use = 1; in_use >= 0; in_use--) begin
      load_set(1, 32767, 20);
      if (in_use)
        start_capture(trigger_word(newest() - 24'd2, 16'd0, 2, 8'h45), "set 2 while set 1 is being loaded", cap);
      send_segment(2, 0, 1000);
      for (int c = 21; c < 64; c++)
        send_segment(1, c, 32767);
      ing_idle(1);
      if (in_use) begin
        wait_capture(cap, 20000);
        capture_status(cap, 0, "capture on set 2 under its dropped first segment");
        if (cap.trailer_dropped != 1)
          report_error($sformatf("trailer counts %0d dropped loads, wanted 1", cap.trailer_dropped));
      end
      expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 1, 8'(8'h46 + in_use)), 0,
                     $sformatf("set 1 after a first segment of set 2 came into its load, set 2 in use %0d", in_use));
      expect_trigger(trigger_word(newest() - 24'd2, 16'd0, 2, 8'(8'h48 + in_use)), in_use,
                     $sformatf("set 2 after its first segment came into a load of set 1, set 2 in use %0d", in_use));
      if (in_use) begin
        cap = model.last_capture();
        wait_capture(cap, 20000);
        capture_status(cap, 0, "capture on the taps that set 2 kept through a dropped load");
      end
    end
  endtask

  // A core reset that takes effect while an accepted capture computes its start offsets, at several cycles
  // from the handshake, with the four sets in use, being loaded, loaded and unloaded. A trigger on each set waits
  // through the reset and is decided from its first cycle after, and the sets are then taken through loaded,
  // unloaded and in use.
  task automatic run_reset_rewind();
    honfleur_drb_capture cap;
    int offsets[7];
    longint first;
    longint handshake;
    int decision;
    bit accept;
    int expected;

    offsets = '{1, 2, 3, 33, 65, 66, 67};
    start_up();
    load_set(0);
    configure(200);
    send_length(1);
    next_sample = 24'h500000;
    send_frames(60);
    core_wait(60);
    timed_trigger(trigger_word(newest() - 24'd2, 16'd40, 0, 8'h50), accept, expected, first, handshake);
    if (!accept)
      report_error("first capture refused");
    decision = int'(handshake - first);
    wait_capture(model.last_capture(), 20000);

    foreach (offsets[i]) begin
      longint presented;
      longint wanted;
      int index;
      bit loading;

      // at the reset set 0 is in use, set 1 is being loaded, set 2 is loaded and set 3 is unloaded
      load_set(2);
      loading = 1;
      fork
        begin
          load_set(1, 32767, 20);
          loading = 0;
        end
      join_none
      while (!(model.load_active && model.load_set == 1))
        @(posedge core_clk);

      @(negedge core_clk);
      presented = core_cycle + 1;
      wanted = presented + longint'(decision);
      index = trigger_results.size();
      @(posedge core_clk);
      trigger_queue.push_back(trigger_word(newest() - 24'd2, 16'd40, 0, 8'(8'h60 + i)));
      fork
        core_reset_window(wanted + longint'(offsets[i]), wanted + longint'(offsets[i]) + 8);
        begin
          core_wait(offsets[i] + 6);
          for (int k = 0; k < 4; k++)
            trigger_queue.push_back(trigger_word(newest() - 24'd2, 16'd40, k, 8'(8'h70 + k)));
        end
      join
      while (trigger_results.size() < index + 5 || loading)
        @(posedge core_clk);
      if (trigger_handshakes[index] != wanted || !trigger_results[index])
        report_error($sformatf("bench: trigger before the reset handshake in cycle %0d accept %0d, wanted %0d and 1",
                               trigger_handshakes[index], trigger_results[index], wanted));
      if (!model.captures[model.captures.size() - 1].cut)
        report_error("capture not cut by the core reset");
      for (int k = 1; k < 5; k++)
        if (trigger_results[index + k] || trigger_expected[index + k] != 0)
          report_error($sformatf("trigger %0d after the reset: accept %0d, model %0d, wanted 0", k,
                                 trigger_results[index + k], trigger_expected[index + k]));
      if (trigger_firsts[index + 1] != model.core_reset_end_at)
        report_error($sformatf("bench: first trigger after the reset presented in cycle %0d, reset ended in %0d",
                               trigger_firsts[index + 1], model.core_reset_end_at));

      load_set(0);
      configure(200);
      reopen_window(1, 30);
      expect_trigger(trigger_word(newest() - 24'd2, 16'd40, 3, 8'h80), 0, "set 3, unloaded");
      start_capture(trigger_word(newest() - 24'd2, 16'd40, 0, 8'(8'h90 + i)), "set 0, loaded", cap);
      expect_trigger(trigger_word(newest() - 24'd2, 16'd40, 0, 8'hA0), 0, "set 0, in use");
      wait_capture(cap, 20000);
      capture_status(cap, 0, $sformatf("capture after a core reset %0d cycles from a handshake", offsets[i]));
    end
  endtask

  // A trigger that meets the accept rule is held while a core reset of 100 cycles takes effect in each cycle from
  // seven cycles before its handshake to three after it. A reset in effect by the handshake cycle leaves no
  // handshake until it ends, and the trigger, still presented, is then refused within 6 cycles. A later reset cuts
  // the capture that the trigger started.
  task automatic run_reset_handshake();
    honfleur_drb_capture cap;
    bit accept;
    int expected;
    longint first;
    longint handshake;
    int decision;
    string outcomes;

    start_up();
    load_set(0, 600);
    send_length(1);
    next_sample = 24'h610000;
    send_frames(20, 33, 1);
    core_wait(60);
    timed_trigger(trigger_word(newest() - 24'd2, 16'd0, 0, 8'h01), accept, expected, first, handshake);
    if (!accept)
      report_error("trigger with no core reset refused");
    decision = int'(handshake - first);
    wait_capture(model.last_capture(), 20000);

    // cycles of the trigger count from its first presentation, cycles after the reset from its end
    outcomes = "";
    for (int offset = -7; offset <= 3; offset++) begin
      longint presented;
      longint wanted;
      longint from;
      longint to;
      int index;
      int effect;

      @(negedge core_clk);
      presented = core_cycle + 12;
      wanted = presented + longint'(decision);
      from = wanted + longint'(offset);
      to = from + 100;
      effect = int'(from - presented) + 1;
      index = trigger_results.size();
      fork
        core_reset_window(from, to);
        begin
          while (core_cycle < presented - 1)
            @(negedge core_clk);
          @(posedge core_clk);
          trigger_queue.push_back(trigger_word(newest() - 24'd2, 16'd0, 0, 8'(8'h20 + offset)));
        end
      join
      while (trigger_results.size() <= index)
        @(posedge core_clk);
      handshake = trigger_handshakes[index];
      accept = trigger_results[index];
      expected = trigger_expected[index];

      if (from > wanted) begin
        if (handshake != wanted || !accept)
          report_error($sformatf("bench: trigger before a core reset: handshake in cycle %0d accept %0d, wanted %0d",
                                 handshake - presented + 1, accept, decision + 1));
        if (!model.last_capture().cut)
          report_error("capture not cut by the core reset");
        outcomes = {outcomes, $sformatf(" %0d %s and cut,", effect, outcome(accept))};
      end
      else if (handshake < from)
        report_error($sformatf("bench: handshake in cycle %0d of a trigger, before the core reset from cycle %0d",
                               handshake - presented + 1, effect));
      else if (handshake < to) begin
        report_error($sformatf("core reset from cycle %0d of a trigger: handshake in cycle %0d of the reset", effect,
                               handshake - from + 1));
        outcomes = {outcomes, $sformatf(" %0d %s in the reset,", effect, outcome(accept))};
      end
      else begin
        if (handshake - to >= 6)
          report_error($sformatf("trigger held through a core reset: handshake in cycle %0d after it",
                                 handshake - to + 1));
        outcomes = {outcomes, $sformatf(" %0d %s %0d after,", effect, outcome(accept), handshake - to + 1)};
      end
      if (from <= wanted && (accept || expected != 0))
        report_error($sformatf("trigger held through a core reset: trig_accept %0d, model %0d, wanted 0", accept,
                               expected));

      // the reset unloaded set 0 and emptied the window
      core_wait(60);
      load_set(0, 600);
      send_length(1);
      send_frames(20, 33, 1);
      core_wait(60);
    end
    $display("handshake in cycle %0d; core reset from cycle, trigger outcome and cycle after the reset:%s",
             decision + 1, outcomes);

    start_capture(trigger_word(newest() - 24'd2, 16'd0, 0, 8'h30), "capture after the last core reset", cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture after the last core reset");
  endtask

  // A core reset of exactly four cycles whose port edges both land on core_clk edges, so that the synchronizer
  // misses the fall at its edge, takes the rise at its edge and keeps the core in reset for three cycles. The
  // first of them starts phase core_clk edges after an ing_clk edge.
  task automatic aligned_core_reset(input int phase);
    longint ing_cycle;
    @(posedge ing_clk);
    @(negedge core_clk);
    ing_cycle = core_cycle;
    repeat ((phase + 2) % 4 + 3) @(negedge core_clk);
    core_fall_on_edge = 1;
    repeat (4) @(negedge core_clk);
    core_rise_on_edge = 1;
    core_wait(8);
    if (model.core_reset_end_at - model.core_reset_at != 3 || (model.core_reset_at - ing_cycle) % 4 != phase)
      report_error($sformatf("bench: core reset in cycles %0d to %0d, wanted three cycles from phase %0d of ing_clk",
                             model.core_reset_at, model.core_reset_end_at - 1, phase));
  endtask

  // the error counts in the trailer of the capture last seen
  function void trailer_counts(honfleur_drb_capture cap, int uncorrectable, string why);
    if (!cap.trailer_seen || last_trailer[57:50] != cap.tag)
      report_error($sformatf("%s: no trailer of capture %0d", why, cap.id));
    else if (last_trailer[33:22] != 0 || last_trailer[21:10] != uncorrectable)
      report_error($sformatf("%s: trailer counts %0d corrected %0d uncorrectable, wanted 0 and %0d", why,
                             last_trailer[33:22], last_trailer[21:10], uncorrectable));
  endfunction

  // A two-bit inversion mask pending over a core reset of the minimum length, at each phase of ing_clk, with no
  // ring word between them. The first frame after the reset must be stored as sent.
  task automatic run_reset_mask();
    honfleur_drb_capture cap;
    bit [23:0] first;
    string why;

    start_up();
    next_sample = 24'h330000;
    for (int phase = 0; phase < 4; phase++) begin
      why = $sformatf("capture over the first frame after a core reset at phase %0d of ing_clk", phase);
      send_inversion((39'h1 << 3) | (39'h1 << 9));
      ing_idle(30);
      if (!model.mask_pending)
        report_error("bench: no inversion mask pending before the core reset");
      aligned_core_reset(phase);
      core_wait(60);
      first = next_sample + 24'd64;
      next_sample = first;
      send_frames(20, 33, 1);
      load_set(0, 600);
      send_length(1);
      ing_idle(20);
      start_capture(trigger_word(first + 24'd15, 16'd0, 0, 8'(8'h40 + phase)), why, cap);
      wait_capture(cap, 20000);
      capture_status(cap, 0, why);
      trailer_counts(cap, 0, why);
    end

    // the same mask with no reset inverts the first word after it, in channels 0 and 1
    send_inversion((39'h1 << 3) | (39'h1 << 9));
    ing_idle(4);
    first = next_sample;
    send_frames(20, 33, 1);
    ing_idle(20);
    start_capture(trigger_word(first + 24'd15, 16'd0, 0, 8'h44), "capture over a frame under the mask", cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, "capture over a frame under the mask");
    trailer_counts(cap, 2, "capture over a frame under the mask");
  endtask

  // An inversion packet whose header is taken inside a core reset of about 64 cycles. Its payload word is taken at
  // the ing_clk edge that ends the last cycle of the reset, which loses the packet, or one of the first four cycles
  // after it, and then the mask must reach word 0 of the next frame. The reset's length sets the offset.
  task automatic run_reset_mask_payload();
    honfleur_drb_capture cap;
    bit [23:0] first;
    bit [31:0] inversion_header;
    string why;
    string outcomes;

    start_up();
    next_sample = 24'h5A0000;
    inversion_header = header(5, 24'd0);
    outcomes = "";
    for (int offset = -1; offset <= 3; offset++) begin
      longint from;
      longint to;
      bit applies;

      applies = offset >= 0;
      if (applies)
        why = $sformatf("inversion payload taken in cycle %0d after a core reset", offset + 1);
      else
        why = "inversion payload taken in the last cycle of a core reset";
      send_frames(4, 33, 1);
      ing_idle(10);
      if (model.mask_pending)
        report_error($sformatf("%s: bench: a mask is pending before the packet", why));

      // header 24 cycles into the reset and payload 40 cycles later, at edges that end cycles 4n
      @(negedge core_clk);
      while (core_cycle % 4 != 1)
        @(negedge core_clk);
      from = core_cycle + 11;
      to = from + 64 - offset;
      watched_at.delete();
      watched_word.delete();
      watch_words = 1;
      fork
        core_reset_window(from, to);
        begin
          ing_idle(8);
          ing_word(inversion_header);
          ing_idle(9);
          ing_word(32'h00000208);
          ing_idle(1);
        end
      join
      watch_words = 0;

      if (watched_at.size() != 2 || watched_word[0] != inversion_header || watched_word[1] != 32'h00000208)
        report_error($sformatf("%s: bench: %0d words taken around the core reset", why, watched_at.size()));
      else if (watched_at[0] < model.core_reset_at || watched_at[0] >= model.core_reset_end_at ||
               watched_at[1] != model.core_reset_end_at + offset)
        report_error($sformatf("%s: bench: header taken in cycle %0d, payload in cycle %0d, reset in cycles %0d to %0d",
                               why, watched_at[0], watched_at[1], model.core_reset_at, model.core_reset_end_at - 1));
      if (model.mask_pending != applies)
        report_error($sformatf("%s: bench: model mask pending %0d, wanted %0d", why, model.mask_pending, applies));

      load_set(0, 600);
      send_length(1);
      first = next_sample + 24'd64;
      next_sample = first;
      send_frames(30, 33, 1);
      ing_idle(20);
      start_capture(trigger_word(first + 24'd15, 16'd0, 0, 8'(8'h51 + offset)), why, cap);
      wait_capture(cap, 20000);
      capture_status(cap, 0, why);
      trailer_counts(cap, applies ? 2 : 0, why);
      if (applies)
        outcomes = {outcomes, $sformatf(" %0d after: %0d,", offset + 1, last_trailer[21:10])};
      else
        outcomes = {outcomes, $sformatf(" last in reset: %0d,", last_trailer[21:10])};
    end
    $display("inversion payload by the cycle of its edge, and uncorrectable words:%s", outcomes);
  endtask

  // A two-bit mask pending over a core reset of three cycles that lies between two ing_clk edges. The next frame's
  // header is taken at the edge before the reset and its word 0 at the edge after it, so the reset clears the mask
  // and word 0 is stored as sent.
  task automatic run_reset_mask_first_word();
    honfleur_drb_capture cap;
    bit [23:0] first;
    string why;

    why = "capture over a frame whose word 0 is taken in the first cycle after a short core reset";
    start_up();
    next_sample = 24'h5B0000;
    send_frames(4, 33, 1);
    send_inversion((39'h1 << 3) | (39'h1 << 9));
    ing_idle(30);
    if (!model.mask_pending)
      report_error("bench: no inversion mask pending before the core reset");

    // The model takes ring words only well clear of the end of a core reset, so the frame's header and first words
    // reach it 40 cycles after that end. The frame keeps its words, since none of its payload is taken in the reset.
    first = next_sample + 24'd64;
    watched_at.delete();
    watched_word.delete();
    watch_words = 1;
    fork
      aligned_core_reset(0);
      begin
        @(posedge ing_clk);
        @(negedge core_clk);
        model_hold_until = core_cycle + 11 + longint'(model.latency);
        ing_idle(1);
        send_frame(first, 1);
        ing_idle(1);
      end
    join
    watch_words = 0;

    if (watched_at.size() != 33 || watched_word[0] != header(0, first))
      report_error($sformatf("bench: %0d words taken around the core reset", watched_at.size()));
    else if (watched_at[0] != model.core_reset_at - 1 || watched_at[1] != model.core_reset_end_at)
      report_error($sformatf("bench: frame header taken in cycle %0d, word 0 in cycle %0d, reset in cycles %0d to %0d",
                             watched_at[0], watched_at[1], model.core_reset_at, model.core_reset_end_at - 1));
    if (model.mask_pending || held_words.size() != 0)
      report_error("bench: the model still holds the mask or the frame's words");

    send_frames(29, 33, 1);
    load_set(0, 600);
    send_length(1);
    ing_idle(20);
    start_capture(trigger_word(first + 24'd15, 16'd0, 0, 8'h5B), why, cap);
    wait_capture(cap, 20000);
    capture_status(cap, 0, why);
    trailer_counts(cap, 0, why);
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

    while (core_cycle - test_start < 150000) begin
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

  // requantizer ties
  int tie_counts[string];

  // each lane of a channel runs through all 16 input values in 16 samples
  function bit [15:0] tie_channel(bit [23:0] sample, int c);
    bit [15:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[4 * lane +: 4] = 4'(sample + 24'(4 * lane + c));
    return value;
  endfunction

  task automatic send_tie_frames(input int count);
    for (int i = 0; i < count; i++) begin
      ing_word(header(0, next_sample));
      for (int w = 0; w < 32; w++)
        ing_word({tie_channel(next_sample, 2 * w + 1), tie_channel(next_sample, 2 * w)});
      next_sample = next_sample + 24'd1;
    end
    ing_idle(1);
  endtask

  // the four filter sums of channel c in output step m, from the samples and taps that the model holds
  function void lane_sums(honfleur_drb_capture cap, int m, int c, output longint sums[4]);
    bit [15:0] value;
    bit [1:0] kind;
    sums = '{0, 0, 0, 0};
    for (int k = 0; k < 16; k++) begin
      longint hi;
      longint hq;
      longint x[4];
      if (!model.sample_of(cap, cap.start_of[c] + 24'(m) - 24'(k), c, value, kind))
        value = 0;
      hi = longint'(cap.tap_i[c][k]);
      hq = longint'(cap.tap_q[c][k]);
      for (int lane = 0; lane < 4; lane++)
        x[lane] = longint'($signed(value[4 * lane +: 4]));
      sums[0] += hi * x[0] - hq * x[1];
      sums[1] += hi * x[1] + hq * x[0];
      sums[2] += hi * x[2] - hq * x[3];
      sums[3] += hi * x[3] + hq * x[2];
    end
  endfunction

  function void count_tie(string kind);
    if (tie_counts.exists(kind))
      tie_counts[kind]++;
    else
      tie_counts[kind] = 1;
  endfunction

  // Sorts the lanes of data words from to to - 1, which the model has checked, and returns the number of exact
  // ties, where sum x S_c is an odd multiple of 2^15.
  function int count_ties(honfleur_drb_capture cap, int from, int to);
    int ties;
    ties = 0;
    for (int index = from; index < to; index++)
      for (int c = 2 * (index % 32); c < 2 * (index % 32) + 2; c++) begin
        longint sums[4];
        lane_sums(cap, index / 32, c, sums);
        foreach (sums[lane]) begin
          longint product;
          longint upper;
          longint halves;
          product = sums[lane] * longint'(cap.scale[c]);
          upper = (product + 32768) >>> 16;

          // a result just above a tie that must stay odd
          if (product[15:0] > 16'h8000 && product[15:0] < 16'h8100 && upper[0] && upper >= -128 && upper <= 127)
            count_tie("1 to 255 above a tie, odd result");
          if (product[15:0] == 16'h8100 && upper[0] && upper >= -128 && upper <= 127)
            count_tie("256 above a tie, odd result");
          if (product[15:0] != 16'h8000)
            continue;

          ties++;
          halves = product >>> 15;
          if (halves == 253)
            count_tie("+126.5 to 126");
          else if (halves == 255)
            count_tie("+127.5 to 127, saturated");
          else if (halves == -255)
            count_tie("-127.5 to -128");
          else if (halves == -257)
            count_tie("-128.5 to -128");
          else if (halves > 255 || halves < -257)
            count_tie("beyond the saturation edges");
          else
            count_tie($sformatf("%s, to the %s neighbour", halves > 0 ? "positive" : "negative",
                                upper[0] ? "lower" : "upper"));
          if (cap.scale[c] == 16'h8000)
            count_tie("at S_c 0x8000");
          if (cap.scale[c][7:0] != 0)
            count_tie("at a scale with a nonzero low byte");
        end
      end
    return ties;
  endfunction

  task automatic run_ties();
    honfleur_drb_capture during;
    honfleur_drb_capture after;
    int taps[16];
    bit [15:0] old_scales[16];
    bit [15:0] new_scales[16];
    bit [15:0] values[64];
    int arrival;
    int ties_before;
    int ties_during;
    int ties_after;
    string kinds[$];

    // Channel c takes tap h_0 and its scales from entry c % 16, with the taps negated in channels 16 to 31 and 48 to
    // 63. Entries 0 to 4 are at 0x8000 and 5 to 9 at odd scales, 10 gives 1.5 x and 2.5 x, 11 is at the reset
    // scale, 12 to 14 land just above a tie (14 adds h_1 = 255) and 15 has small random taps at 0x8000.
    taps = '{1, 3, 253, 255, 257, 16384, 16384, 16384, 16384, 16384, 256, 128, 128, 129, 16384, 0};
    old_scales = '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 1, 5, 253, 255, 257, 16'h0180, 256, 257, 256, 1,
                   16'h8000};
    new_scales = '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 3, 7, 255, 257, 253, 16'h0280, 256, 257, 256, 1,
                   16'h8000};

    start_up();
    for (int c = 0; c < 64; c++) begin
      int sign;
      sign = (c / 16) % 2 ? -1 : 1;
      ing_word(header(1, {14'b0, 2'd0, 2'b0, 6'(c)}));
      for (int k = 0; k < 16; k++)
        if (c % 16 == 15)
          ing_word({16'(random_range(-1, 1)), 16'(random_range(-1, 1))});
        else if (k == 0)
          ing_word({16'(sign * taps[c % 16]), 16'd0});
        else if (k == 1 && c % 16 == 14)
          ing_word({16'(sign * 255), 16'd0});
        else
          ing_word(0);
    end
    ing_idle(1);
    for (int c = 0; c < 64; c++)
      values[c] = old_scales[c % 16];
    send_table(3, values);
    send_length(16);
    next_sample = 24'h6A0000;
    send_tie_frames(40);
    core_wait(60);

    // the new scales arrive mid-capture, between frames, and wait for its trailer
    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hC1), "capture during a scale load", during);
    send_tie_frames(8);
    while (during.data_seen < 4 * 32 && !during.trailer_seen)
      @(posedge core_clk);
    for (int c = 0; c < 64; c++)
      values[c] = new_scales[c % 16];
    send_table(3, values);
    arrival = during.data_seen;
    if (during.trailer_seen || !model.pending_scale_valid)
      report_error("bench: the scale table did not arrive during the capture");
    send_tie_frames(8);
    wait_capture(during, 20000);
    capture_status(during, 0, "capture during a scale load");

    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hC2), "capture on the new scales", after);
    wait_capture(after, 20000);
    capture_status(after, 0, "capture on the new scales");

    ties_before = count_ties(during, 0, arrival);
    ties_during = count_ties(during, arrival, during.data_seen);
    ties_after = count_ties(after, 0, after.data_seen);
    $display("ties: %0d in the capture during the scale load (%0d after the table arrived at word %0d), %0d after it",
             ties_before + ties_during, ties_during, arrival, ties_after);
    if (ties_during == 0 || ties_after == 0)
      report_error("no tie in the outputs of the capture during the scale load, or of the one after it");

    kinds = '{"positive, to the lower neighbour", "positive, to the upper neighbour",
              "negative, to the lower neighbour", "negative, to the upper neighbour", "+126.5 to 126",
              "+127.5 to 127, saturated", "-127.5 to -128", "-128.5 to -128", "beyond the saturation edges",
              "at S_c 0x8000", "at a scale with a nonzero low byte", "1 to 255 above a tie, odd result",
              "256 above a tie, odd result"};
    foreach (kinds[i]) begin
      int count;
      count = tie_counts.exists(kinds[i]) ? tie_counts[kinds[i]] : 0;
      $display("ties: %-36s %0d outputs checked", kinds[i], count);
      if (count == 0)
        report_error($sformatf("no output checked for %s", kinds[i]));
    end
  endtask

  // requantizer clip
  string clip_classes[11];
  int clip_counts[2][11];
  longint clip_lowest[2];
  longint clip_highest[2];

  // entries 10 and 11 read constant samples under their full-scale taps, the others the pattern of the ties
  function bit [15:0] clip_channel(bit [23:0] sample, int c);
    if (c % 16 == 10 || c % 16 == 11)
      return 16'h7788;
    return tie_channel(sample, c);
  endfunction

  task automatic send_clip_frames(input int count);
    for (int i = 0; i < count; i++) begin
      ing_word(header(0, next_sample));
      for (int w = 0; w < 32; w++)
        ing_word({clip_channel(next_sample, 2 * w + 1), clip_channel(next_sample, 2 * w)});
      next_sample = next_sample + 24'd1;
    end
    ing_idle(1);
  endtask

  function void count_clip(int column, int kind);
    clip_counts[column][kind]++;
  endfunction

  // Sorts the lanes of data words from to to - 1, which the model has checked, by their quotient after rounding
  // and before the clip, and returns the number of lanes beyond the clip. Column 0 takes only lanes at S_c 0x8000.
  function int count_clips(honfleur_drb_capture cap, int column, int from, int to);
    int clipped;
    clipped = 0;
    for (int index = from; index < to; index++)
      for (int c = 2 * (index % 32); c < 2 * (index % 32) + 2; c++) begin
        longint sums[4];
        if (column == 0 && cap.scale[c] != 16'h8000)
          continue;
        lane_sums(cap, index / 32, c, sums);
        foreach (sums[lane]) begin
          longint product;
          longint quotient;
          longint halves;
          product = sums[lane] * longint'(cap.scale[c]);
          quotient = (product + 32768) >>> 16;
          if (product[15:0] == 16'h8000 && quotient[0])
            quotient--;
          if (quotient < clip_lowest[column])
            clip_lowest[column] = quotient;
          if (quotient > clip_highest[column])
            clip_highest[column] = quotient;
          if (quotient < -127 || quotient > 127)
            clipped++;

          if (quotient == -127)
            count_clip(column, 0);
          else if (quotient == -128)
            count_clip(column, 1);
          else if (quotient == -129)
            count_clip(column, 2);
          else if (quotient <= -2097152)
            count_clip(column, 3);
          else if (quotient == 127)
            count_clip(column, 4);
          else if (quotient == 128)
            count_clip(column, 5);
          else if (quotient >= 2097152)
            count_clip(column, 6);
          else if (quotient >= -126 && quotient <= 126)
            count_clip(column, 10);

          if (product[15:0] != 16'h8000)
            continue;
          halves = product >>> 15;
          if (halves == -255)
            count_clip(column, 7);
          else if (halves == -257)
            count_clip(column, 8);
          else if (halves == 255)
            count_clip(column, 9);
        end
      end
    return clipped;
  endfunction

  task automatic run_clips();
    honfleur_drb_capture during;
    honfleur_drb_capture after;
    int taps[16];
    bit [15:0] new_scales[16];
    bit [15:0] values[64];
    int arrival;
    int clipped_before;
    int clipped_during;
    int clipped_after;

    // Channel c takes tap h_0 and its scales from entry c % 16, with h_0 negated in channels 16 to 31 and 48 to 63.
    // Every old scale is 0x8000, where entries 0 to 4 give quotients of 127, 127.5, 128, 128.5 and 129 in both signs
    // from inputs of 1 and -1. At the new scales entries 5 to 9 give 127, 128, 129, 127.5 and 128.5 in both signs
    // from inputs of 4 and 2 and their negatives. Entries 10 and 11 hold every tap at full scale, for sums close to
    // 2^23, and 15 has small random taps.
    taps = '{254, 255, 256, 257, 258, 16384, 16384, 16384, 16384, 16384, 0, 0, 127, 129, 1, 0};
    new_scales = '{16'h8001, 16'h8001, 16'h8001, 16'h8001, 16'h8001, 127, 128, 129, 255, 257, 16'hFFFF, 16'hFFFF,
                   16'h8080, 16'h7F7F, 16'hFFFF, 16'h00FF};
    clip_classes = '{"-127", "-128", "-129", "-2^21 and below", "+127", "+128", "+2^21 and above", "tie at -127.5",
                     "tie at -128.5", "tie at +127.5", "-126 to +126"};
    for (int column = 0; column < 2; column++) begin
      clip_lowest[column] = 0;
      clip_highest[column] = 0;
      for (int kind = 0; kind < 11; kind++)
        clip_counts[column][kind] = 0;
    end

    start_up();
    for (int c = 0; c < 64; c++) begin
      int sign;
      sign = (c / 16) % 2 ? -1 : 1;
      ing_word(header(1, {14'b0, 2'd0, 2'b0, 6'(c)}));
      for (int k = 0; k < 16; k++)
        if (c % 16 == 10)
          ing_word({16'h8000, 16'h7FFF});
        else if (c % 16 == 11)
          ing_word({16'h7FFF, 16'h8000});
        else if (c % 16 == 15)
          ing_word({16'(random_range(-1, 1)), 16'(random_range(-1, 1))});
        else if (k == 0)
          ing_word({16'(sign * taps[c % 16]), 16'd0});
        else
          ing_word(0);
    end
    ing_idle(1);
    for (int c = 0; c < 64; c++)
      values[c] = 16'h8000;
    send_table(3, values);
    send_length(16);
    next_sample = 24'h3C0000;
    send_clip_frames(40);
    core_wait(60);

    // the new scales arrive mid-capture, between frames, and wait for its trailer
    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hD1), "capture during a scale load", during);
    send_clip_frames(8);
    while (during.data_seen < 4 * 32 && !during.trailer_seen)
      @(posedge core_clk);
    for (int c = 0; c < 64; c++)
      values[c] = new_scales[c % 16];
    send_table(3, values);
    arrival = during.data_seen;
    if (during.trailer_seen || !model.pending_scale_valid)
      report_error("bench: the scale table did not arrive during the capture");
    send_clip_frames(8);
    wait_capture(during, 20000);
    capture_status(during, 0, "capture during a scale load");

    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hD2), "capture on the new scales", after);
    wait_capture(after, 20000);
    capture_status(after, 0, "capture on the new scales");

    clipped_before = count_clips(during, 0, 0, arrival);
    clipped_during = count_clips(during, 0, arrival, during.data_seen);
    clipped_after = count_clips(after, 1, 0, after.data_seen);
    $display("clips: %0d lanes beyond the clip in the capture during the scale load (%0d after word %0d), %0d after it",
             clipped_before + clipped_during, clipped_during, arrival, clipped_after);
    if (clipped_during == 0 || clipped_after == 0)
      report_error("no lane beyond the clip in the capture during the scale load, or in the one after it");

    foreach (clip_classes[kind]) begin
      $display("clips: %-16s %0d outputs checked at S_c 0x8000, %0d at the scales loaded during a capture",
               clip_classes[kind], clip_counts[0][kind], clip_counts[1][kind]);
      if (clip_counts[0][kind] == 0 || clip_counts[1][kind] == 0)
        report_error($sformatf("no output checked for the quotient %s at one of the two scale settings",
                               clip_classes[kind]));
    end
    $display("clips: quotients from %0d to %0d at S_c 0x8000, %0d to %0d at the scales loaded during a capture",
             clip_lowest[0], clip_highest[0], clip_lowest[1], clip_highest[1]);
  endtask

  // all three domains back in reset and a new model, as at time zero, before the next test of a run
  task automatic restart_bench();
    while (streaming || trigger_busy || trigger_queue.size() > 0)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 0;
    @(negedge ing_clk);
    ing_rst_n = 0;
    ing_valid = 0;
    @(negedge out_clk);
    out_rst_n = 0;
    formatter_rst_n = 0;
    core_wait(40);
    model.final_check();
    test_summary();
    errors += model.errors;
    model = new();
    model.verbose = $test$plusargs("verbose");
    credit_window = 32;
    credit_budget = -1;
    trigger_results.delete();
    trigger_expected.delete();
    trigger_firsts.delete();
    trigger_handshakes.delete();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "reset_ing": run_reset_ing();
      "reset_core": run_reset_core();
      "reset_out": run_reset_out();
      "credit_race": run_credit_race();
      "reset_load": run_reset_load();
      "load_cut": run_load_cut();
      "reset_rewind": run_reset_rewind();
      "reset_handshake": run_reset_handshake();
      "reset_mask": run_reset_mask();
      "reset_mask_payload": run_reset_mask_payload();
      "reset_mask_first_word": run_reset_mask_first_word();
      "reload": run_reload();
      "restart": run_restart();
      "catchup": run_catchup();
      "window": run_window();
      "secded": run_secded();
      "triggers": run_triggers();
      "resync": run_resync();
      "random": run_random();
      "ties": run_ties();
      "clips": run_clips();
      default: report_error($sformatf("unknown test %s", name));
    endcase
    core_wait(100);
  endtask

  // +test= names one test or several, separated by commas, run one after another
  initial begin
    string names[$];
    int from;
    model = new();
    errors = 0;
    core_cycle = 0;
    out_words_total = 0;
    trigger_busy = 0;
    streaming = 0;
    held_data = 0;
    held_ctrl = 0;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    from = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        names.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    random_state = 32'h9E3779B9;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h2545F491 + 1;
    else
      for (int i = 0; i < run_name.len(); i++)
        random_state = random_state * 31 + int'(run_name[i]);
    if (random_state == 0)
      random_state = 1;
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    error_limit = 40;
    void'($value$plusargs("error_limit=%d", error_limit));
    dump_ports = $test$plusargs("dump_ports");
    model.verbose = $test$plusargs("verbose");

    foreach (names[i]) begin
      if (i > 0)
        restart_bench();
      test_name = names[i];
      test_start = core_cycle;
      test_words = out_words_total;
      test_errors = errors + model.errors;
      run_test(test_name);
    end
    finish_run();
  end

endmodule
