module trigger (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        trig_valid,
  // bits 63:50 are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] trig_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        trig_ready,
  output logic        trig_accept,
  input  logic [15:0] delay_max,
  input  logic        window_empty,
  input  logic [23:0] window_newest,
  input  logic [8:0]  window_span,
  input  logic [3:0]  set_loaded,
  input  logic        cap_active,
  input  logic        out_in_reset,
  output logic        trig_busy,
  output logic        cap_start,
  output logic [23:0] cap_sample,
  output logic [15:0] cap_dm,
  output logic [1:0]  cap_set,
  output logic [7:0]  cap_tag,
  output logic [23:0] cap_oldest
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    OFFSET,
    COMPARE,
    HANDSHAKE,
    SKIP
  } state_t;

  localparam int TREE_LEVELS = 6;
  localparam int TREE_ROWS [TREE_LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

  state_t      state;
  logic        control_enable;
  logic        control_clk;
  logic        word_clk;
  logic        work_clk;
  logic        capture_clk;
  logic        presented;
  logic [49:0] word;
  logic        begin_decision;
  logic        accept;
  logic [63:0] tree_rows;
  logic [31:0] product_sum [2];
  logic [15:0] delay;
  logic [23:0] newest_minus_sample;
  logic [23:0] sample_minus_fill;
  logic [23:0] base;
  logic [23:0] distance;
  logic [23:0] oldest;
  logic [8:0]  span;
  logic        empty_early;
  logic        above_floor;
  logic        below_span;
  logic        ready_reg;
  logic        accept_reg;

  // input registers, since the trigger pins leave little of the cycle
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (trig_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= trig_data[49:0];
  end

  assign control_enable = core_rst | trig_valid | presented | (state != IDLE);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      presented <= 1'b0;
    end else begin
      presented <= trig_valid;
    end
  end

  // decision sequence
  assign begin_decision = (state == IDLE) & presented;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:      state <= presented ? MULTIPLY : IDLE;
        MULTIPLY:  state <= OFFSET;
        OFFSET:    state <= COMPARE;
        COMPARE:   state <= HANDSHAKE;
        HANDSHAKE: state <= SKIP;
        default:   state <= IDLE;
      endcase
    end
  end

  // The input register still holds the accepted trigger in the cycle after the handshake, so
  // that cycle is skipped and a trigger held on is taken as a new one from the next cycle.
  assign trig_busy = begin_decision | ((state != IDLE) & (state != SKIP));

  // carry-save tree of DM x K_max, two rows left for the adder
  function automatic logic [63:0] product_rows(logic [15:0] multiplicand, logic [15:0] multiplier);
    logic [31:0] rows [16];
    logic [31:0] next [16];
    int          groups;

    for (int row = 0; row < 16; row++) begin
      rows[row] = {16'd0, multiplicand & {16{multiplier[row]}}} << row;
    end

    for (int level = 0; level < TREE_LEVELS; level++) begin
      groups = TREE_ROWS[level] / 3;
      next = '{default: '0};
      for (int group = 0; group < 5; group++) begin
        if (group < groups) begin
          next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
          next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
        end
      end
      for (int row = 0; row < 16; row++) begin
        if (row >= 3*groups && row < TREE_ROWS[level]) begin
          next[row-groups] = rows[row];
        end
      end
      rows = next;
    end

    return {rows[1], rows[0]};
  endfunction

  assign tree_rows = product_rows(word[39:24], delay_max);

  // decision pipeline
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (begin_decision | (state == MULTIPLY) | (state == OFFSET)),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (begin_decision) begin
      product_sum[0] <= tree_rows[31:0];
      product_sum[1] <= tree_rows[63:32];
      newest_minus_sample <= window_newest - word[23:0];
      sample_minus_fill <= word[23:0] - 24'd15;
      span <= window_span;
      empty_early <= window_empty;
    end
    if (state == MULTIPLY) begin
      delay <= 16'((product_sum[0] + product_sum[1]) >> 16);
      base <= newest_minus_sample + 24'd15;
    end
    if (state == OFFSET) begin
      distance <= base + {8'd0, delay};
      oldest <= sample_minus_fill - {8'd0, delay};
    end
  end

  // -512 <= d <= min(newest - start, 508)
  assign above_floor = ~distance[23] | (&distance[22:9]);
  assign below_span = distance[23] | ((distance[22:9] == '0) & (distance[8:0] <= span));

  assign accept = above_floor & below_span & ~empty_early & ~window_empty & ~cap_active
                & set_loaded[word[41:40]] & ~out_in_reset;

  // handshake
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      ready_reg <= 1'b0;
      accept_reg <= 1'b0;
      cap_start <= 1'b0;
    end else begin
      ready_reg <= (state == COMPARE);
      accept_reg <= (state == COMPARE) & accept;
      cap_start <= (state == COMPARE) & accept;
    end
  end

  // The handshake registers can load at the edge at which core_rst rises, so the ports are gated
  // with it to stay low from the reset's first cycle. A capture started at that edge is cleared at
  // the next one, with the rest of the core.
  assign trig_ready = ready_reg & ~core_rst;
  assign trig_accept = accept_reg & ~core_rst;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((state == COMPARE) & accept),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_sample <= word[23:0];
    cap_dm <= word[39:24];
    cap_set <= word[41:40];
    cap_tag <= word[49:42];
    cap_oldest <= oldest;
  end

endmodule
