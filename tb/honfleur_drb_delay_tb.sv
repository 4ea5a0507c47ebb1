module honfleur_drb_delay_tb;

  // Kept as a module of its own in the sign-off's simulator. A top this small is otherwise merged into the
  // root scope, where the mutated design ran about ten times slower than under the main testbench.
  /*verilator no_inline_module*/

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
  string run_name;
  int errors = 0;
  longint core_cycle = 0;
  longint max_cycles = 200000;
  int unsigned random_state = 32'h9E3779B9;
  string verdict = "run cut short";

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
    $display("ERROR: %s: %s (at %0t, core cycle %0d)", run_name, text, $realtime, core_cycle);
  endfunction

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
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
    if (core_sync2 && core_reset_at_edge)
      model.core_reset_end(core_cycle);
    model.core_cycle_end(core_cycle, !core_sync2);
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    if (core_cycle > max_cycles) begin
      report_error("watchdog: run too long");
      finish_run();
    end
  end

  // ingest words
  always @(posedge ing_clk) begin
    if (ing_sync2 && ing_valid)
      model.ingest_word(core_cycle, ing_data);
    ing_sync1 <= ing_rst_n;
    ing_sync2 <= ing_sync1;
  end

  // link formatter with a receive buffer of credit_window words
  logic credit_ready_seen = 0;
  int credit_window = 32;
  int granted;
  int received;
  int out_edges;
  bit [63:0] data_words[$];

  always @(posedge out_clk) begin
    bit taken;
    out_edges <= out_edges + 1;

    // credit handshake, out_credit_ready sampled at the falling edge before
    taken = out_credit && credit_ready_seen;
    model.credit_edge(core_cycle, !out_sync2, taken);
    if (!out_sync2) begin
      granted = 0;
      received = 0;
    end
    else if (taken)
      granted++;

    out_reset_at_edge <= !out_sync2;
    if (out_sync2 && out_reset_at_edge)
      model.out_reset_end(core_cycle);
    out_sync1 <= out_rst_n;
    out_sync2 <= out_sync1;
  end

  always @(negedge out_clk) begin
    credit_ready_seen = out_credit_ready;
    if (out_edges >= 4 && out_valid === 1) begin
      if (^{out_data, out_ctrl} === 1'bx)
        report_error("unknown bits in an output word");
      model.output_word(core_cycle, out_ctrl, out_data);
      received++;
      if (out_ctrl === 0)
        data_words.push_back(out_data);
    end
    else if (out_edges >= 4 && out_valid !== 0)
      report_error("out_valid unknown");
    out_credit = out_sync2 && granted - received < credit_window;
  end

  // trigger port
  logic [63:0] trigger_queue[$];
  bit trigger_busy = 0;
  int trigger_cycles;
  longint trigger_first;
  bit trigger_results[$];
  int trigger_expected[$];

  always @(negedge core_clk) begin
    if (!trigger_busy) begin
      if (trigger_queue.size() > 0) begin
        trig_data = trigger_queue.pop_front();
        trig_valid = 1;
        trigger_busy = 1;
        trigger_cycles = 0;
        trigger_first = -1;
      end
      else
        trig_valid = 0;
    end
    if (trigger_busy && core_sync2) begin
      trigger_cycles++;
      if (trigger_first < 0)
        trigger_first = core_cycle;
    end

    if (core_cycle >= 4 && trig_ready === 1 && !trig_valid)
      report_error("trig_ready high with no trigger presented");
    if (core_cycle >= 4 && trig_accept === 1 && trig_ready !== 1)
      report_error("trig_accept high outside a handshake");

    if (trigger_busy && trig_ready === 1) begin
      if (trigger_cycles > 6)
        report_error($sformatf("handshake in cycle %0d of trigger %h", trigger_cycles, trig_data));
      trigger_expected.push_back(model.trigger(trigger_first, core_cycle, trig_data, trig_accept));
      trigger_results.push_back(trig_accept);
      trigger_busy = 0;
    end
    else if (trigger_busy && trigger_cycles == 6)
      report_error($sformatf("no handshake within 6 cycles of trigger %h", trig_data));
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
  function bit [31:0] payload_word();
    bit [31:0] word;
    word = random32();
    if (random32() % 16 == 0)
      word = header(2 + int'(random32() % 3), 0);
    return word;
  endfunction

  bit [23:0] next_sample;

  task automatic send_frames(input int count);
    repeat (count) begin
      ing_word(header(0, next_sample));
      for (int w = 0; w < 32; w++)
        ing_word(payload_word());
      next_sample = next_sample + 24'd1;
    end
    ing_idle(1);
  endtask

  task automatic send_length(input int steps);
    ing_word(header(4, 24'(steps)));
    ing_idle(1);
  endtask

  task automatic load_set(input int set, input int amplitude);
    for (int c = 0; c < 64; c++) begin
      ing_word(header(1, {14'b0, 2'(set), 2'b0, 6'(c)}));
      for (int k = 0; k < 16; k++) begin
        bit [15:0] re;
        bit [15:0] im;
        re = 16'(int'(random32() % (2 * amplitude + 1)) - amplitude);
        im = 16'(int'(random32() % (2 * amplitude + 1)) - amplitude);
        ing_word({re, im});
      end
    end
    ing_idle(1);
  endtask

  task automatic send_table(input int kind, input bit [15:0] values[64]);
    ing_word(header(kind, 0));
    for (int c = 0; c < 64; c++)
      ing_word({16'(random32()), values[c]});
    ing_idle(1);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function bit [63:0] trigger_word(bit [23:0] t, bit [15:0] dm, int set, bit [7:0] tag);
    return {14'(random32()), tag, 2'(set), dm, t};
  endfunction

  // a trigger decided at the port, with the model's expected decision
  task automatic trigger(input bit [63:0] word, output bit accept, output int expected);
    int index;
    index = trigger_results.size() + trigger_queue.size() + (trigger_busy ? 1 : 0);
    trigger_queue.push_back(word);
    while (trigger_results.size() <= index)
      @(posedge core_clk);
    accept = trigger_results[index];
    expected = trigger_expected[index];
  endtask

  task automatic wait_capture(input honfleur_drb_capture cap, input int limit);
    int waited;
    waited = 0;
    while (!cap.trailer_seen && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cap.trailer_seen)
      report_error($sformatf("capture %0d: no trailer after %0d cycles (%0d data words seen)", cap.id, limit,
                             cap.data_seen));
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
    repeat (3)
      ing_word(header(4, 24'd64));
    ing_idle(2);
  endtask

  // Channels whose lanes differ from the model, and the first data word that differs, from the words that the
  // port showed. The model has already checked each word, and this names the channels behind its failures.
  function automatic string wrong_channels(honfleur_drb_capture cap, output int count);
    bit wrong[64];
    int first;
    string text;
    first = -1;
    foreach (data_words[i])
      for (int lane = 0; lane < 2; lane++) begin
        int c;
        c = 2 * (i % 32) + lane;
        if (data_words[i][32 * lane +: 32] != model.compute_lane(cap, i / 32, c)) begin
          wrong[c] = 1;
          if (first < 0)
            first = i;
        end
      end
    count = 0;
    text = "";
    for (int c = 0; c < 64; c++)
      if (wrong[c]) begin
        count++;
        text = {text, $sformatf(" %0d", c)};
      end
    if (first >= 0)
      text = $sformatf("first at step %0d word %0d, channels%s", first / 32, first % 32, text);
    return text;
  endfunction

  // delay constants over the whole 16-bit range
  task automatic run_delay_range();
    honfleur_drb_capture cap;
    bit [15:0] values[64];
    int dms[5];
    int failed;
    string failed_dms;

    start_up();

    // small taps keep most outputs inside 8 bits at the reset scale of 256, so a start one sample off shows
    load_set(0, 700);

    // Channel c puts c mod 16 in bits 15:12 and 0x555 times c / 16 in bits 11:0, so every combination of the
    // top four bits meets four patterns of the low twelve, and K_max is 65535.
    for (int c = 0; c < 64; c++)
      values[c] = {4'(c % 16), 12'(12'h555 * (c / 16))};
    send_table(2, values);
    send_length(2);
    ing_idle(20);

    // a window across the 24-bit wrap, long enough that A is at its cap of 508
    next_sample = 24'hFFFE80;
    send_frames(520);
    core_wait(60);

    // DM 3 gives offsets of 0 to 2 samples, DMs of all ones meet several set bits of each K_c at once, and 447
    // is the largest DM whose D_max (446) fits the ring
    dms = '{3, 31, 127, 255, 447};
    failed = 0;
    failed_dms = "";
    foreach (dms[i]) begin
      bit accept;
      int expected;
      int d_max;
      int wrong_count;
      string channels;
      bit [23:0] t;

      // the oldest sample needed one past the accept window (d = 509), then on its edge (d = 508)
      d_max = int'(model.delay_of(16'(dms[i]), model.k_max()));
      t = model.newest + 24'(d_max + 15) - 24'd508;
      trigger(trigger_word(t - 24'd1, 16'(dms[i]), 0, 8'(8'hD0 + i)), accept, expected);
      if (accept != 0 || expected != 0)
        report_error($sformatf("DM %0d, d = 509: trig_accept %0d, model %0d, wanted 0", dms[i], accept, expected));

      data_words.delete();
      trigger(trigger_word(t, 16'(dms[i]), 0, 8'(8'hD8 + i)), accept, expected);
      if (accept != 1 || expected != 1) begin
        report_error($sformatf("DM %0d, d = 508: trig_accept %0d, model %0d, wanted 1", dms[i], accept, expected));
        $display("delay_range DM %0d FAIL D_max %0d, T %06h, no capture", dms[i], d_max, t);
        failed++;
        failed_dms = {failed_dms, $sformatf(" %0d", dms[i])};
        continue;
      end
      cap = model.last_capture();
      wait_capture(cap, 20000);
      if (cap.trailer_status != 0)
        report_error($sformatf("DM %0d: trailer status %0d", dms[i], cap.trailer_status));
      if (data_words.size() != 64)
        report_error($sformatf("DM %0d: %0d data words for 2 output steps", dms[i], data_words.size()));

      channels = wrong_channels(cap, wrong_count);
      if (wrong_count > 0) begin
        $display("delay_range DM %0d FAIL D_max %0d, T %06h, %0d of 64 channels wrong, %s", dms[i], d_max, t,
                 wrong_count, channels);
        failed++;
        failed_dms = {failed_dms, $sformatf(" %0d", dms[i])};
      end
      else
        $display("delay_range DM %0d PASS D_max %0d, T %06h, channel starts %06h to %06h", dms[i], d_max, t,
                 cap.start_of[63], cap.start_of[0]);
    end
    verdict = failed > 0 ? $sformatf("captures at DM%s wrong", failed_dms) : "data of 5 captures match the model";
  endtask

  task automatic finish_run();
    model.final_check();
    if (errors + model.errors > 0) begin
      // the verdict goes ahead of $error, since a simulator may stop the run at $error
      $display("delay_range FAIL %0d errors, %s", errors + model.errors, verdict);
      $display("BENCH FAIL");
      $error("%s: %0d errors", run_name, errors + model.errors);
    end
    else begin
      $display("delay_range PASS %s, K_c 0 to 65535", verdict);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", run_name))
      run_name = "delay_range";
    if (run_name == "delay_range")
      run_delay_range();
    else
      report_error($sformatf("unknown test %s", run_name));
    core_wait(100);
    finish_run();
  end

endmodule
