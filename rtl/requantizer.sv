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
  end

  // round half up, then floor by 2^16
  assign rounded = {product_high, 8'd0} + 40'(product_low) + 40'sd32768;

  always_ff @(posedge pipe_clk) begin
    quotient <= rounded[39:16];
  end

  // saturate to 8 bits
  assign above = ~quotient[23] & (|quotient[22:7]);
  assign below = quotient[23] & ~(&quotient[22:7]);

  always_comb begin
    if (above) begin
      level = 8'h7f;
    end else if (below) begin
      level = 8'h80;
    end else begin
      level = quotient[7:0];
    end
  end

endmodule
