module fir_scale_table #(
  parameter int CHANNELS = 64
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        item_valid,
  input  logic [2:0]  item_kind,
  input  logic [5:0]  item_index,
  input  logic [15:0] item_data,
  input  logic        ing_in_reset,
  input  logic        cap_active,
  input  logic        read_enable,
  input  logic [5:0]  read_channel,
  output logic [15:0] scale
);

  localparam logic [15:0] SCALE_RESET = 16'd256;

  logic        control_enable;
  logic        control_clk;
  logic        read_clk;
  logic        scale_item;
  logic        resync_item;
  logic        table_first;
  logic        table_next;
  logic        table_shift;
  logic        table_run;
  logic [5:0]  table_index;
  logic        table_pending;
  logic        commit;
  logic [15:0] staging [CHANNELS];
  logic [15:0] committed [CHANNELS];

  assign scale_item = item_valid & (item_kind == 3'd3);
  assign resync_item = item_valid & (item_kind == 3'd7);
  assign table_first = scale_item & (item_index == 6'd0);
  assign table_next = scale_item & table_run & (item_index == table_index);
  assign table_shift = table_first | table_next;
  assign commit = table_pending & ~cap_active;

  // table tracking
  assign control_enable = core_rst | item_valid | ing_in_reset | table_pending;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst || ing_in_reset || resync_item) begin
      table_run <= 1'b0;
    end else if (scale_item) begin
      table_run <= table_shift & (item_index != 6'd63);
    end
  end

  always_ff @(posedge control_clk) begin
    if (table_shift) begin
      table_index <= item_index + 6'd1;
    end
  end

  // A table that starts while an earlier one waits for the capture to end overwrites the
  // staging copy, so the waiting table is given up.
  always_ff @(posedge control_clk) begin
    if (core_rst || table_first) begin
      table_pending <= 1'b0;
    end else if (table_next && item_index == 6'd63) begin
      table_pending <= 1'b1;
    end else if (commit) begin
      table_pending <= 1'b0;
    end
  end

  // staging copy, shifted in index order
  for (genvar index = 0; index < CHANNELS; index++) begin : g_entry
    logic        staging_clk;
    logic        committed_clk;
    logic [15:0] staging_value;
    logic [15:0] committed_value;

    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (table_shift),
      .test_enable (scan_en),
      .gclk        (staging_clk)
    );

    if (index == CHANNELS - 1) begin : g_last
      always_ff @(posedge staging_clk) begin
        staging_value <= item_data;
      end
    end else begin : g_body
      always_ff @(posedge staging_clk) begin
        staging_value <= staging[index + 1];
      end
    end

    clock_gate u_committed_gate (
      .clk         (clk),
      .enable      (commit | core_rst),
      .test_enable (scan_en),
      .gclk        (committed_clk)
    );

    always_ff @(posedge committed_clk) begin
      if (core_rst) begin
        committed_value <= SCALE_RESET;
      end else begin
        committed_value <= staging[index];
      end
    end

    assign staging[index] = staging_value;
    assign committed[index] = committed_value;
  end

  // scale of the channel in the filter
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    scale <= committed[read_channel];
  end

endmodule
