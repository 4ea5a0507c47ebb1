module fir_mac #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                sum_enable,
  input  logic [8*LANES-1:0]  samples,
  input  logic [32*LANES-1:0] taps,
  output logic [24:0]         sum_i,
  output logic [24:0]         sum_q
);

  logic               pipe_clk;
  logic               sum_clk;
  logic signed [20:0] product_i [LANES];
  logic signed [20:0] product_q [LANES];
  logic signed [23:0] tree_i_next;
  logic signed [23:0] tree_q_next;
  logic signed [23:0] tree_i;
  logic signed [23:0] tree_q;
  logic signed [23:0] half_i;
  logic signed [23:0] half_q;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // complex products
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [20:0] sample_i;
    logic signed [20:0] sample_q;
    logic signed [20:0] tap_i;
    logic signed [20:0] tap_q;

    assign sample_i = 21'(signed'(samples[8*lane +: 4]));
    assign sample_q = 21'(signed'(samples[8*lane+4 +: 4]));
    assign tap_i = 21'(signed'(taps[32*lane+16 +: 16]));
    assign tap_q = 21'(signed'(taps[32*lane +: 16]));

    always_ff @(posedge pipe_clk) begin
      product_i[lane] <= sample_i * tap_i - sample_q * tap_q;
      product_q[lane] <= sample_i * tap_q + sample_q * tap_i;
    end
  end

  // adder tree
  always_comb begin
    tree_i_next = '0;
    tree_q_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_i_next = tree_i_next + 24'(product_i[lane]);
      tree_q_next = tree_q_next + 24'(product_q[lane]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    tree_i <= tree_i_next;
    tree_q <= tree_q_next;
  end

  // accumulator, taps 0 to 7 then 8 to 15
  always_ff @(posedge pipe_clk) begin
    half_i <= tree_i;
    half_q <= tree_q;
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= 25'(half_i) + 25'(tree_i);
    sum_q <= 25'(half_q) + 25'(tree_q);
  end

endmodule
