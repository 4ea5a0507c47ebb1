module fir_history #(
  parameter int STAGES = 64,
  parameter int WIDTH = 240
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] tail,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] stage [STAGES];

  // Every stage moves on the same edge, one place towards the head, so the channel after the
  // one just filtered arrives at the head and the filtered one is rewritten at the tail.
  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (index == STAGES - 1) begin : g_tail
      always_ff @(posedge stage_clk) begin
        value <= tail;
      end
    end else begin : g_body
      always_ff @(posedge stage_clk) begin
        value <= stage[index + 1];
      end
    end

    assign stage[index] = value;
  end

  assign head = stage[0];

endmodule
