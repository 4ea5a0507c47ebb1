module requantizer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [24:0] operand,
  input  logic [15:0] scale,
  output logic [7:0]  level
);

  logic               pipe_clk;
  logic signed [31:0] value;
  logic signed [31:0] scale_low;
  logic signed [31:0] scale_high;
  logic signed [31:0] product_low;
  logic signed [31:0] product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0] quotient;
  logic               low_byte_zero;
  logic               tie;
  logic               above;
  logic               below;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // partial products by scale byte
  assign value = 32'(signed'(operand));
  assign scale_low = 32'(scale[7:0]);
  assign scale_high = 32'(scale[15:8]);

  always_ff @(posedge pipe_clk) begin
    product_low <= value * scale_low;
    product_high <= value * scale_high;
    low_byte_zero <= 8'(operand[7:0] * scale[7:0]) == 8'd0;
  end

  // round half to even: add one half and floor by 2^16, then clear bit 0 where the sum lay exactly
  // halfway. Only that test reads the sum's low byte, which is product_low[7:0], so one flag is
  // kept for it rather than the byte.
  assign rounded = {product_high, 8'd0} + 40'(product_low) + 40'sd32768;
  assign tie = low_byte_zero & (rounded[15:8] == 8'd0);

  always_ff @(posedge pipe_clk) begin
    quotient <= {rounded[39:17], rounded[16] & ~tie};
  end

  // saturate to 8 bits, symmetric about zero: below -127 the level is -127, so that -128 (0x80) never
  // leaves the block and the link formatter may use it as its mark of a blanked sample
  assign above = ~quotient[23] & (|quotient[22:7]);
  assign below = quotient[23] & ~((&quotient[22:7]) & (|quotient[6:0]));

  always_comb begin
    if (above) begin
      level = 8'h7f;
    end else if (below) begin
      level = 8'h81;
    end else begin
      level = quotient[7:0];
    end
  end

endmodule
