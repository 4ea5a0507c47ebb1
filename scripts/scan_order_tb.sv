`timescale 1ns/1ps

module honfleur_drb_scan_order_tb;

  localparam int Chains = 16;
  localparam int CodeBits = 11;
  localparam int Longest = 1 << CodeBits;
  localparam int Shown = 8;

  typedef enum {Zeros, Ones, Code, Random} pattern_t;

  logic        tester_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         trig_ready;
  wire         trig_accept;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_ctrl;
  wire         out_credit_ready;

  // one tester clock on all three clock ports, functional inputs idle and resets released
  honfleur_drb dut (
    .core_clk    (tester_clock),
    .ing_clk     (tester_clock),
    .out_clk     (tester_clock),
    .core_rst_n  (1'b1),
    .ing_rst_n   (1'b1),
    .out_rst_n   (1'b1),
    .ing_valid   (1'b0),
    .ing_data    (32'd0),
    .trig_valid  (1'b0),
    .trig_data   (64'd0),
    .trig_ready  (trig_ready),
    .trig_accept (trig_accept),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ctrl    (out_ctrl),
    .out_credit  (1'b0),
    .out_credit_ready (out_credit_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_order_probes probes ();

  always #5 tester_clock = ~tester_clock;

  int   length [Chains];
  int   cycles;
  bit   applied [Chains][Longest];
  logic base [Chains][Longest];
  logic loaded [Chains][Longest];
  logic captured [Chains][Longest];
  logic unloading [Chains][Longest];
  bit   unload_checked;
  bit   misplaced [Chains][Longest];
  int   decoded [Chains][Longest];

  int positions = 0;
  int polarity_errors = 0;
  int load_unknown = 0;
  int shift_unload_bits = 0;
  int shift_unload_errors = 0;
  int capture_unload_bits = 0;
  int capture_unload_errors = 0;
  int capture_unknown = 0;
  int history_checked = 0;
  int history_errors = 0;
  int changed = 0;
  int gate_errors = 0;
  int shown [string];

  function automatic void show(string kind, string message);
    if (!shown.exists(kind)) begin
      shown[kind] = 0;
    end
    if (shown[kind] < Shown) begin
      $display("%s", message);
    end
    shown[kind]++;
  endfunction

  // Shift one pattern in through every chain while the previous state comes out. Each new bit
  // passes one more register before the last edge, so the bit at position i goes in at cycle
  // cycles - 1 - i, and at cycle t the output shows position length - 1 - t inverted t times.
  task automatic load(pattern_t pattern, int code_bit, bit unloads_capture, bit enable_value = 1'b0);
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        case (pattern)
          Zeros:   applied[chain][position] = 1'b0;
          Ones:    applied[chain][position] = 1'b1;
          Code:    applied[chain][position] = 1'(position >> code_bit);
          default: applied[chain][position] = 1'($urandom);
        endcase
      end
    end
    if (pattern == Random) begin
      applied[probes.enable_chain][probes.enable_position] = enable_value ^ base[probes.enable_chain][probes.enable_position];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        int position;
        logic expected;
        logic seen;
        position = length[chain] - 1 - cycle;
        if (unload_checked && position >= 0) begin
          expected = unloading[chain][position] ^ 1'(cycle);
          seen = scan_out[probes.output_port[chain]];
          if (unloads_capture) begin
            capture_unload_bits++;
          end else begin
            shift_unload_bits++;
          end
          if (seen !== expected) begin
            if (unloads_capture) begin
              capture_unload_errors++;
            end else begin
              shift_unload_errors++;
            end
            show("unload mismatches", $sformatf("chain %0d unload cycle %0d: scan_out[%0d] %b, %s (position %0d) held %b",
                 chain, cycle, probes.output_port[chain], seen, probes.name[chain][position], position,
                 unloading[chain][position]));
          end
        end
        position = cycles - 1 - cycle;
        scan_in[probes.input_port[chain]] = position < length[chain] ? applied[chain][position] : 1'b0;
      end
      @(negedge tester_clock);
    end
  endtask

  task automatic read_loaded();
    probes.read_state();
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        loaded[chain][position] = probes.state[chain][position];
        unloading[chain][position] = probes.state[chain][position];
        load_unknown += int'($isunknown(loaded[chain][position]));
      end
    end
    unload_checked = 1'b1;
  endtask

  // a register holds the applied bit inverted once for every register up to and including it
  task automatic check_placed(pattern_t pattern, int code_bit);
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        logic difference;
        difference = loaded[chain][position] ^ base[chain][position];
        if (pattern == Code && !$isunknown(difference)) begin
          decoded[chain][position] |= int'(difference) << code_bit;
        end
        if (difference !== applied[chain][position]) begin
          misplaced[chain][position] = 1'b1;
        end
      end
    end
  endtask

  // The capture edge with scan_en low. The gates' enables are read just before it, while their
  // latches are open. The macros' read data is set to random values first, because their model
  // gives X after every cycle without a read, where a tester would mask the registers behind them.
  task automatic capture(int round, ref logic enable);
    int ones;
    scan_en = 1'b0;
    #4;
    probes.fill_macros();
    probes.read_gates();
    ones = 0;
    for (int gate = 0; gate < probes.Gates; gate++) begin
      ones += int'(probes.gate_enable[gate] === 1'b1);
    end
    enable = 2 * ones > probes.Gates;
    for (int gate = 0; gate < probes.Gates; gate++) begin
      if (probes.gate_enable[gate] !== enable) begin
        gate_errors++;
        show("gate mismatches", $sformatf("capture %0d: %s enable %b, most history gates %b", round,
             probes.gate_name[gate], probes.gate_enable[gate], enable));
      end
    end
    @(negedge tester_clock);
    probes.read_state();
    scan_en = 1'b1;

    // Every history register takes its predecessor's inverted output when its gate is enabled, and
    // holds when it is not. The predecessor of a path's first register is its sample register.
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        captured[chain][position] = probes.state[chain][position];
        unloading[chain][position] = probes.state[chain][position];
        if ($isunknown(captured[chain][position])) begin
          capture_unknown++;
          show("unknown captures", $sformatf("capture %0d: chain %0d position %0d %s captured %b", round, chain,
               position, probes.name[chain][position], captured[chain][position]));
        end
        changed += int'(!probes.in_history[chain][position] && captured[chain][position] !== loaded[chain][position]);
        if (probes.in_history[chain][position]) begin
          logic expected;
          logic gate_enable;
          gate_enable = probes.gate_enable[probes.gate[chain][position]];
          if (position == 0) begin
            expected = 1'bx;
          end else begin
            expected = gate_enable ? ~loaded[chain][position - 1] : loaded[chain][position];
          end
          history_checked++;
          if (captured[chain][position] !== expected || $isunknown(expected)) begin
            history_errors++;
            show("history mismatches", $sformatf("capture %0d: chain %0d position %0d %s captured %b, %b expected with gate enable %b",
                 round, chain, position, probes.name[chain][position], captured[chain][position], expected,
                 gate_enable));
          end
        end
      end
    end
  endtask

  int misplaced_count;
  bit order_passed;
  bit capture_passed;
  bit history_passed;
  logic enable_first;
  logic enable_second;

  initial begin
    probes.describe();
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = probes.length[chain];
      positions += length[chain];
      cycles = length[chain] > cycles ? length[chain] : cycles;
      if (length[chain] < 1 || length[chain] > Longest) begin
        $fatal(1, "scan_order FAIL chain %0d length %0d out of range", chain, length[chain]);
      end
    end
    unload_checked = 1'b0;
    @(negedge tester_clock);

    // polarity from an all-zero load
    load(Zeros, 0, 1'b0);
    read_loaded();
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        base[chain][position] = loaded[chain][position];
        decoded[chain][position] = 0;
        misplaced[chain][position] = 1'b0;
        if (loaded[chain][position] !== 1'((position + 1) % 2)) begin
          polarity_errors++;
          show("polarity errors", $sformatf("chain %0d position %0d %s holds %b after a zero load, %b expected", chain,
               position, probes.name[chain][position], loaded[chain][position], 1'((position + 1) % 2)));
        end
      end
    end

    // Each register's position in binary, one bit a load. Together with the load of ones, every
    // register reads back its own position, whatever the order file claims.
    load(Ones, 0, 1'b0);
    read_loaded();
    check_placed(Ones, 0);
    for (int code_bit = 0; code_bit < CodeBits; code_bit++) begin
      load(Code, code_bit, 1'b0);
      read_loaded();
      check_placed(Code, code_bit);
    end

    // Two capture rounds on random loads, the history's shift enable loaded with each value, each
    // captured state unloaded by the next load.
    load(Random, 0, 1'b0, 1'b0);
    read_loaded();
    check_placed(Random, 0);
    capture(0, enable_first);
    load(Random, 0, 1'b1, 1'b1);
    read_loaded();
    check_placed(Random, 0);
    capture(1, enable_second);
    load(Zeros, 0, 1'b1);

    misplaced_count = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (misplaced[chain][position]) begin
          misplaced_count++;
          if (decoded[chain][position] < length[chain]) begin
            show("misplaced registers", $sformatf("chain %0d position %0d %s reads back as position %0d (%s)", chain,
                 position, probes.name[chain][position], decoded[chain][position],
                 probes.name[chain][decoded[chain][position]]));
          end else begin
            show("misplaced registers", $sformatf("chain %0d position %0d %s reads back as position %0d", chain,
                 position, probes.name[chain][position], decoded[chain][position]));
          end
        end
      end
    end
    if (enable_first === enable_second || $isunknown({enable_first, enable_second})) begin
      gate_errors++;
      show("gate mismatches", $sformatf("the history's gate enable was %b and %b with its shift enable loaded 0 and 1",
           enable_first, enable_second));
    end
    foreach (shown[kind]) begin
      if (shown[kind] > Shown) begin
        $display("and %0d more %s", shown[kind] - Shown, kind);
      end
    end

    order_passed = misplaced_count + polarity_errors + load_unknown + shift_unload_errors == 0;
    capture_passed = capture_unknown + capture_unload_errors == 0;
    history_passed = history_errors + gate_errors == 0;
    $display("scan_order chains %0d positions %0d misplaced %0d polarity %0d unknown %0d unload bits %0d mismatches %0d %s",
             Chains, positions, misplaced_count, polarity_errors, load_unknown, shift_unload_bits, shift_unload_errors,
             order_passed ? "PASS" : "FAIL");
    $display("scan_capture rounds 2 registers %0d scan flops changed %0d unknown %0d unload bits %0d mismatches %0d %s",
             2 * positions, changed, capture_unknown, capture_unload_bits, capture_unload_errors,
             capture_passed ? "PASS" : "FAIL");
    $display("scan_capture history registers %0d gate enables %b and %b mismatches %0d gates off %0d %s", history_checked,
             enable_first, enable_second, history_errors, gate_errors, history_passed ? "PASS" : "FAIL");
    if (!(order_passed && capture_passed && history_passed)) begin
      $fatal(1, "scan_order: chains differ from the chain order file or from the captured state");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "scan_order FAIL time-out");
  end

endmodule
