module fir #(
  parameter int PARALLEL_TAPS = 8
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         cap_active,
  input  logic         cap_abort,
  input  logic         visit_valid,
  input  logic [5:0]   visit_channel,
  input  logic [15:0]  visit_sample,
  input  logic         visit_output,
  input  logic         tap_valid,
  input  logic [1:0]   tap_quarter,
  input  logic [127:0] tap_data,
  input  logic         item_valid,
  input  logic [2:0]   item_kind,
  input  logic [5:0]   item_index,
  input  logic [15:0]  item_data,
  input  logic         ing_in_reset,
  output logic         res_valid,
  output logic [5:0]   res_channel,
  output logic         res_output,
  output logic [31:0]  res_data
);

  localparam int TAPS = 16;
  localparam int HISTORY = TAPS - 1;

  if (PARALLEL_TAPS != 8) begin : g_unsupported
    $fatal(1, "fir: PARALLEL_TAPS must be 8");
  end

  logic                       unit_enable;
  logic                       unit_clk;
  logic                       visit_clk;
  logic                       start_clk;
  logic                       filter_clk;
  logic                       result_clk;
  logic [14:1]                visit_stage;
  logic                       phase_high;
  logic                       phase_y;
  logic                       select_q;
  logic [15:0]                sample_first;
  logic [6:0]                 tag_first;
  logic [15:0]                sample_mac_inverted;
  logic [15:0]                sample_mac;
  logic [6:0]                 tag_mac;
  logic [6:0]                 tag_filter;
  logic [511:0]               tap_active;
  logic [16*HISTORY-1:0]      head;
  logic [16*TAPS-1:0]         window;
  logic [8*PARALLEL_TAPS-1:0] lane_samples;
  logic [32*PARALLEL_TAPS-1:0] lane_taps;
  logic [8*PARALLEL_TAPS-1:0] mac_samples;
  logic [32*PARALLEL_TAPS-1:0] mac_taps;
  logic [24:0]                sum_i;
  logic [24:0]                sum_q;
  logic [24:0]                operand;
  logic [15:0]                scale;
  logic [7:0]                 level;

  // unit gate, open while a visit is in flight
  assign unit_enable = core_rst | visit_valid | (|visit_stage);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Stage k is high k cycles after visit_valid. Visits are at least four cycles apart, so one
  // shift register times the whole pipeline, and clearing it on abort drops every result in flight.
  always_ff @(posedge unit_clk) begin
    if (core_rst || cap_abort) begin
      visit_stage <= '0;
    end else begin
      visit_stage <= {visit_stage[13:1], visit_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    phase_high <= visit_stage[3] | visit_stage[5];
    phase_y <= visit_stage[4] | visit_stage[5];
    select_q <= visit_stage[8] | visit_stage[10];
  end

  // visit registers
  clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (visit_valid),
    .test_enable (scan_en),
    .gclk        (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    sample_first <= visit_sample;
    tag_first <= {visit_output, visit_channel};
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (visit_stage[2]),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  // The sample enters the history from this register's inverted output without an inverter, so
  // it is held as its complement.
  always_ff @(posedge start_clk) begin
    sample_mac_inverted <= ~sample_first;
    tag_mac <= tag_first;
  end

  assign sample_mac = ~sample_mac_inverted;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (visit_stage[6]),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    tag_filter <= tag_mac;
  end

  // tap register, loaded a quarter at a time and copied when the filter starts a visit
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic         next_clk;
    logic         active_clk;
    logic [127:0] next_value;
    logic [127:0] active_value;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (tap_valid & (tap_quarter == quarter)),
      .test_enable (scan_en),
      .gclk        (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_value <= tap_data;
    end

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (visit_stage[2]),
      .test_enable (scan_en),
      .gclk        (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_value <= next_value;
    end

    assign tap_active[128*quarter +: 128] = active_value;
  end

  // history of 15 past samples a channel, sample k-1 at bits 16k-1:16k-16
  fir_history #(
    .STAGES  (64),
    .BITS    (16),
    .SAMPLES (HISTORY)
  ) u_history (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (visit_stage[6]),
    .sample_clk (start_clk),
    .sample     (sample_mac),
    .head       (head)
  );

  // lane inputs, X taps 0 to 7, X taps 8 to 15, Y taps 0 to 7, Y taps 8 to 15
  assign window = {head, sample_mac};

  for (genvar lane = 0; lane < PARALLEL_TAPS; lane++) begin : g_lane
    logic [15:0] sample_low;
    logic [15:0] sample_high;
    logic [15:0] sample_phase;

    assign sample_low = window[16*lane +: 16];
    assign sample_high = window[16*(lane+PARALLEL_TAPS) +: 16];
    assign sample_phase = phase_high ? sample_high : sample_low;
    assign lane_samples[8*lane +: 8] = phase_y ? sample_phase[15:8] : sample_phase[7:0];
    assign lane_taps[32*lane +: 32] = phase_high ? tap_active[32*(lane+PARALLEL_TAPS) +: 32] : tap_active[32*lane +: 32];
  end

  // The selected lane inputs are registered so that the wide select fanout and the complex
  // multiply fall in different cycles.
  always_ff @(posedge unit_clk) begin
    mac_samples <= lane_samples;
    mac_taps <= lane_taps;
  end

  fir_mac #(
    .LANES (PARALLEL_TAPS)
  ) u_mac (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (unit_enable),
    .sum_enable (visit_stage[7] | visit_stage[9]),
    .samples    (mac_samples),
    .taps       (mac_taps),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  // requantizer, I then Q of X, then of Y
  fir_scale_table u_scale_table (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .item_valid   (item_valid),
    .item_kind    (item_kind),
    .item_index   (item_index),
    .item_data    (item_data),
    .ing_in_reset (ing_in_reset),
    .cap_active   (cap_active),
    .read_enable  (visit_stage[7]),
    .read_channel (tag_filter[5:0]),
    .scale        (scale)
  );

  assign operand = select_q ? sum_q : sum_i;

  requantizer u_requantizer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (unit_enable),
    .operand (operand),
    .scale   (scale),
    .level   (level)
  );

  // results
  always_ff @(posedge unit_clk) begin
    res_data <= {level, res_data[31:8]};
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (visit_stage[10]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_output <= tag_filter[6];
    res_channel <= tag_filter[5:0];
  end

  assign res_valid = visit_stage[14];

endmodule
