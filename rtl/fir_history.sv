module fir_history #(
  parameter int STAGES = 64,
  parameter int BITS = 16,
  parameter int SAMPLES = 15
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    shift,
  input  logic                    sample_clk,
  input  logic [BITS-1:0]         sample,
  output logic [BITS*SAMPLES-1:0] head
);

  localparam int WIDTH = BITS * SAMPLES;

  if (STAGES % 2 != 0) begin : g_unsupported
    $fatal(1, "fir_history: STAGES must be even");
  end

  logic [WIDTH-1:0] column_clk;
  logic [WIDTH-1:0] tail;
  logic [WIDTH-1:0] stored [STAGES];

  // One clock gate for each column, bit c of every stage. The column's registers hang on the gate's
  // output alone, so that each hop from stage to stage within a column has both of its registers on
  // one clock net. All gates share one enable.
  for (genvar column = 0; column < WIDTH; column++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gclk        (column_clk[column])
    );
  end

  // The tail of column c takes the head of column c - BITS, one sample older, and the tails of the
  // first sample take the new sample. Each passes a lockup latch that is open while the clock of the
  // register that launches into it is low, so the hop between two clock gates has half a period of hold.
  for (genvar column = 0; column < WIDTH; column++) begin : g_tail_latch
    if (column < BITS) begin : g_sample
      lockup_latch u_latch (
        .clk (sample_clk),
        .d   (sample[column]),
        .q   (tail[column])
      );
    end else begin : g_head
      lockup_latch u_latch (
        .clk (column_clk[column - BITS]),
        .d   (head[column - BITS]),
        .q   (tail[column])
      );
    end
  end

  // Every stage moves on the same edge, one place towards the head, so the channel after the one just
  // filtered arrives at the head and the filtered one is rewritten at the tail. Odd stages hold their
  // channel's samples and even stages the complement, so that each register loads the complement of
  // the one before it: with registers whose only output is inverted, every hop is a wire.
  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      logic value;

      if (index == STAGES - 1) begin : g_tail
        always_ff @(posedge column_clk[column]) begin
          value <= tail[column];
        end
      end else begin : g_body
        always_ff @(posedge column_clk[column]) begin
          value <= ~stored[index + 1][column];
        end
      end

      assign stored[index][column] = value;
    end
  end

  // stage 0 is even and holds the complement
  assign head = ~stored[0];

endmodule
