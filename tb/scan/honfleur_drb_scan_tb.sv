`timescale 1ns/1ps

module honfleur_drb_scan_tb;

  localparam int Chains = 16;
  localparam int CheckedBits = 256;
  localparam int MaxCycles = 8192;

  logic        tester_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         trig_ready;
  wire         trig_accept;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_ctrl;
  wire         out_credit_ready;

  // one tester clock on all three clock ports, as in shift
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 tester_clock = ~tester_clock;

  int    lengths [Chains];
  int    input_port [Chains];
  int    output_port [Chains];
  bit    sent [Chains][MaxCycles];
  bit    seen [Chains][MaxCycles];
  int    cycles;

  // chain order file
  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    port_in;
    int    port_out;
    int    length;
    int    found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] flops %d", chain, port_in, port_out, length) == 4) begin
        if (chain < 0 || chain >= Chains || length < 1 || length + CheckedBits >= MaxCycles) begin
          $fatal(1, "scan_shift: bad chain line: %s", line);
        end
        lengths[chain] = length;
        input_port[chain] = port_in;
        output_port[chain] = port_out;
        found++;
      end
    end
    $fclose(file);
    if (found != Chains) begin
      $fatal(1, "scan_shift: %0d chains in %s, %0d expected", found, path, Chains);
    end
  endtask

  // twice the shift distance under which a chain's output repeats its input, plus one if inverted,
  // or -1 if no shift fits
  function automatic int shift_of(int chain);
    for (int delay = 0; delay + CheckedBits <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees = 1'b1;
        for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
          agrees = seen[chain][cycle] == (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (agrees) begin
          return 2 * delay + polarity;
        end
      end
    end
    return -1;
  endfunction

  int longest;
  int shortest;
  int failures;

  initial begin
    longest = 0;
    shortest = MaxCycles;
    failures = 0;
    read_chains();
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
    end
    cycles = longest + CheckedBits;

    // Each chain gets its own random stream. The output is sampled before each new bit, so a chain of
    // n flops returns bit k at sample k + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[output_port[chain]];
        sent[chain][cycle] = 1'($urandom);
        scan_in[input_port[chain]] = sent[chain][cycle];
      end
    end

    // Every SDFH flop returns its input inverted at QN, and the lockup latches do not invert.
    for (int chain = 0; chain < Chains; chain++) begin
      int shift;
      int delay;
      bit inverted;
      bit expected_inversion;
      int toggles;
      shift = shift_of(chain);
      delay = shift >>> 1;
      inverted = shift[0];
      expected_inversion = 1'(lengths[chain] % 2);
      toggles = 0;
      for (int cycle = 1; cycle < cycles; cycle++) begin
        toggles += int'(seen[chain][cycle] != seen[chain][cycle - 1]);
      end
      if (shift >= 0 && delay == lengths[chain] && inverted == expected_inversion) begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d shifts, %s, as listed", chain,
                 input_port[chain], output_port[chain], delay, inverted ? "inverted" : "true");
      end else begin
        if (shift < 0) begin
          $display("chain %0d scan_in[%0d] to scan_out[%0d]: output follows no shift of the input (%0d toggles), listed %0d",
                   chain, input_port[chain], output_port[chain], toggles, lengths[chain]);
        end else begin
          $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d shifts %s, listed %0d %s", chain,
                   input_port[chain], output_port[chain], delay, inverted ? "inverted" : "true",
                   lengths[chain], expected_inversion ? "inverted" : "true");
        end
        failures++;
      end
    end

    $display("scan_shift_chains %0d of %0d chains shift their listed length (%0d to %0d flops) %s",
             Chains - failures, Chains, shortest, longest, failures == 0 ? "PASS" : "FAIL");
    if (failures != 0) begin
      $fatal(1, "scan_shift: %0d chains differ from the chain order file", failures);
    end
    $finish;
  end

endmodule
