module ing_to_core (
  input  logic         ing_clk,
  input  logic         ing_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         ing_item_valid,
  input  logic [2:0]   ing_item_kind,
  input  logic [23:0]  ing_item_sample,
  input  logic [4:0]   ing_item_word,
  input  logic [5:0]   ing_item_index,
  input  logic [1:0]   ing_item_set,
  input  logic [127:0] ing_item_data,
  output logic         core_in_reset_ing,
  output logic         core_reset_seen_ing,

  output logic         item_valid,
  output logic [2:0]   item_kind,
  output logic [23:0]  item_sample,
  output logic [4:0]   item_word,
  output logic [5:0]   item_index,
  output logic [1:0]   item_set,
  output logic [127:0] item_data,
  output logic         ing_in_reset
);

  localparam logic [2:0] KIND_RING = 3'd0;
  localparam logic [2:0] KIND_TAP  = 3'd1;

  logic load;
  logic toggle;
  logic reset_seen;
  logic core_rst_last;
  logic core_reset_level;
  logic ing_unit_clk;
  logic item_clk;
  logic sample_clk;
  logic tap_clk;
  logic [38:0] item_data_low;
  logic [88:0] item_data_high;

  assign load = ing_item_valid & !ing_rst;

  // ingest side clocks
  clock_gate u_ing_unit_gate (
    .clk         (ing_clk),
    .enable      (load | ing_rst | reset_seen | core_reset_level | core_reset_seen_ing),
    .test_enable (scan_en),
    .gclk        (ing_unit_clk)
  );

  clock_gate u_item_gate (
    .clk         (ing_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (item_clk)
  );

  clock_gate u_sample_gate (
    .clk         (ing_clk),
    .enable      (load && (ing_item_kind == KIND_RING)),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  clock_gate u_tap_gate (
    .clk         (ing_clk),
    .enable      (load && (ing_item_kind == KIND_TAP)),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  // toggle and reset status
  always_ff @(posedge ing_unit_clk) begin
    if (ing_rst) begin
      toggle <= 1'b0;
    end else if (load) begin
      toggle <= !toggle;
    end
  end

  // reset_seen rises in the ingest cycle that clears the toggle, so the core
  // side can drop exactly the toggle change that the reset causes
  always_ff @(posedge ing_unit_clk) begin
    reset_seen <= ing_rst;
  end

  // core reset as the ingest side sees it at each edge: in reset in the core cycle that the edge
  // ends, and in reset in that cycle or the one before it
  always_ff @(posedge ing_unit_clk) begin
    core_in_reset_ing <= core_rst;
    core_reset_seen_ing <= core_reset_level;
  end

  // holding registers
  always_ff @(posedge item_clk) begin
    item_kind <= ing_item_kind;
    item_word <= ing_item_word;
    item_index <= ing_item_index;
    item_set <= ing_item_set;
    item_data_low <= ing_item_data[38:0];
  end

  always_ff @(posedge sample_clk) begin
    item_sample <= ing_item_sample;
  end

  always_ff @(posedge tap_clk) begin
    item_data_high <= ing_item_data[127:39];
  end

  assign item_data = {item_data_high, item_data_low};

  // core side
  logic core_unit_clk;
  logic toggle_core;

  // A core reset can last only three core cycles, fewer than one ing_clk period, so the ingest side
  // reads it stretched by one core cycle. Four core edges in a row always include an ing_clk edge.
  assign core_reset_level = core_rst | core_rst_last;

  clock_gate u_core_unit_gate (
    .clk         (core_clk),
    .enable      (core_reset_level | item_valid | (toggle ^ toggle_core) | (reset_seen ^ ing_in_reset)),
    .test_enable (scan_en),
    .gclk        (core_unit_clk)
  );

  // The core's copy follows the toggle in every cycle, in reset too, so a
  // change is seen once and no stale difference is left when a reset ends.
  always_ff @(posedge core_unit_clk) begin
    toggle_core <= toggle;
    ing_in_reset <= reset_seen;
    core_rst_last <= core_rst;
  end

  always_ff @(posedge core_unit_clk) begin
    if (core_rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= (toggle != toggle_core) && !reset_seen;
    end
  end

endmodule
