`timescale 1ps/1ps

module honfleur_drb_reset_x_tb;

  localparam int CorePeriod = 888;
  localparam int OutPeriod = 2560;
  localparam int IdleCycles = 400;
  localparam int PacketCycles = 400;

  logic        core_clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic        out_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ing_rst_n = 1'b0;
  logic        out_rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic [31:0] ing_data = '0;
  logic        trig_valid = 1'b0;
  logic [63:0] trig_data = '0;
  logic        out_credit = 1'b0;
  wire         trig_ready;
  wire         trig_accept;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_ctrl;
  wire         out_credit_ready;
  wire  [15:0] scan_out;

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
    .out_credit_ready (out_credit_ready),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ing_clk rises with every fourth core_clk edge, in the same process so that no delta separates them
  initial begin
    forever begin
      for (int phase = 0; phase < 4; phase++) begin
        core_clk = 1'b1;
        if (phase == 0) begin
          ing_clk = 1'b1;
        end else if (phase == 2) begin
          ing_clk = 1'b0;
        end
        #(CorePeriod / 2);
        core_clk = 1'b0;
        #(CorePeriod / 2);
      end
    end
  end

  initial begin
    #(OutPeriod / 3);
    forever begin
      out_clk = 1'b1;
      #(OutPeriod / 2);
      out_clk = 1'b0;
      #(OutPeriod / 2);
    end
  end

  // unknown control outputs, counted once the synchronized resets have ended
  bit checking = 1'b0;
  int unknown_core = 0;
  int unknown_out = 0;
  int core_samples = 0;
  int out_samples = 0;
  bit unknown_seen [string];

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({trig_ready, trig_accept, scan_out})) begin
        if (unknown_core < 5) begin
          $display("unknown at %0t: trig_ready %b trig_accept %b scan_out %b", $time, trig_ready, trig_accept, scan_out);
        end
        unknown_seen["trig_ready"] |= $isunknown(trig_ready);
        unknown_seen["trig_accept"] |= $isunknown(trig_accept);
        unknown_seen["scan_out"] |= $isunknown(scan_out);
        unknown_core++;
      end
    end
  end

  always @(posedge out_clk) begin
    if (checking) begin
      out_samples++;
      if ($isunknown({out_valid, out_ctrl, out_credit_ready})) begin
        if (unknown_out < 5) begin
          $display("unknown at %0t: out_valid %b out_ctrl %b out_credit_ready %b", $time, out_valid, out_ctrl,
                   out_credit_ready);
        end
        unknown_seen["out_valid"] |= $isunknown(out_valid);
        unknown_seen["out_ctrl"] |= $isunknown(out_ctrl);
        unknown_seen["out_credit_ready"] |= $isunknown(out_credit_ready);
        unknown_out++;
      end
    end
  end

  task automatic ingest_word(input logic [31:0] word);
    @(negedge ing_clk);
    ing_valid = 1'b1;
    ing_data = word;
    @(negedge ing_clk);
    ing_valid = 1'b0;
    ing_data = '0;
  endtask

  initial begin
    string target;
    string unknown_names;
    if (!$value$plusargs("target=%s", target)) begin
      target = "design";
    end

    // all three resets together, with the clocks running
    repeat (8) @(posedge ing_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ing_rst_n = 1'b1;
    out_rst_n = 1'b1;
    repeat (4) @(posedge ing_clk);
    repeat (4) @(posedge out_clk);
    checking = 1'b1;

    repeat (IdleCycles) @(posedge core_clk);

    // Three capture-length packets lock the parser, which applies the third. A trigger follows and is
    // refused, since no tap set is loaded.
    for (int packet = 0; packet < 3; packet++) begin
      ingest_word({4'b1010, 4'd4, 8'd0, 16'd2});
    end
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    trig_valid = 1'b1;
    trig_data = 64'd100;
    do begin
      @(posedge core_clk);
    end while (trig_ready !== 1'b1);
    @(negedge core_clk);
    trig_valid = 1'b0;
    repeat (PacketCycles) @(posedge core_clk);

    foreach (unknown_seen[name]) begin
      if (unknown_seen[name]) begin
        unknown_names = {unknown_names, unknown_names.len() == 0 ? "" : " ", name};
      end
    end
    $display("x_after_reset %s %0d unknown samples of trig_ready, trig_accept, scan_out in %0d core cycles and of out_valid, out_ctrl, out_credit_ready in %0d out cycles%s %s",
             target, unknown_core + unknown_out, core_samples, out_samples,
             unknown_names.len() == 0 ? "" : {" (unknown: ", unknown_names, ")"},
             unknown_core + unknown_out == 0 ? "PASS" : "FAIL");
    if (unknown_core + unknown_out != 0) begin
      $fatal(1, "x_after_reset: control outputs unknown after reset");
    end
    $finish;
  end

  // a refused trigger must still be answered, or the loop above would never end
  initial begin
    #(2000 * CorePeriod);
    $fatal(1, "x_after_reset FAIL no handshake within 2000 core cycles");
  end

endmodule
