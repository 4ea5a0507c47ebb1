module tap_store (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         item_valid,
  input  logic [2:0]   item_kind,
  input  logic [1:0]   item_word,
  input  logic [5:0]   item_index,
  input  logic [1:0]   item_set,
  input  logic [127:0] item_data,
  input  logic         ing_in_reset,
  input  logic         cap_start,
  input  logic [1:0]   cap_set,
  input  logic         cap_active,
  input  logic         visit_valid,
  input  logic [5:0]   visit_channel,
  output logic [3:0]   set_loaded,
  output logic         load_dropped,
  output logic         tap_ready,
  output logic         tap_valid,
  output logic [1:0]   tap_quarter,
  output logic [127:0] tap_data
);

  localparam int SETS = 4;

  logic         unit_enable;
  logic         unit_clk;
  logic         tap_item;
  logic         resync_item;
  logic [7:0]   item_address;
  logic         set_in_use;
  logic         load_first;
  logic         load_begin;
  logic         load_drop;
  logic         load_next;
  logic         load_last;
  logic         load_write;
  logic         load_active;
  logic [1:0]   load_set;
  logic [7:0]   load_address;
  logic [3:0]   loaded;
  logic [3:0]   load_begin_set;
  logic         burst_start;
  logic         read_active;
  logic [1:0]   read_quarter;
  logic [5:0]   read_channel;
  logic [1:0]   read_set;
  logic         data_valid;
  logic [1:0]   data_quarter;
  logic [1:0]   data_set;
  logic         first_pending;
  logic [127:0] read_data [SETS];

  // unit gate
  assign unit_enable = core_rst | item_valid | ing_in_reset | cap_start | cap_active | read_active | data_valid | load_dropped | tap_ready;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // tap word decode
  assign tap_item = item_valid & (item_kind == 3'd1);
  assign resync_item = item_valid & (item_kind == 3'd7);
  assign item_address = {item_index, item_word};

  // The set of a capture counts as in use in its start cycle too, so that a load whose first
  // word meets the accepting handshake is dropped rather than written under the capture.
  assign set_in_use = (cap_start | cap_active) & (cap_set == item_set);

  assign load_first = tap_item & (item_address == 8'd0);
  assign load_begin = load_first & ~set_in_use;
  assign load_drop = load_first & set_in_use;
  assign load_next = tap_item & load_active & (item_set == load_set) & (item_address == load_address);
  assign load_last = load_next & (item_address == 8'hff);
  assign load_write = load_begin | load_next;

  // load tracking
  always_ff @(posedge unit_clk) begin
    if (core_rst || ing_in_reset || resync_item) begin
      load_active <= 1'b0;
    end else if (tap_item) begin
      load_active <= load_begin | (load_next & ~load_last);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_write) begin
      load_address <= item_address + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_begin) begin
      load_set <= item_set;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      load_dropped <= 1'b0;
    end else begin
      load_dropped <= load_drop;
    end
  end

  // set states
  always_comb begin
    load_begin_set = '0;
    load_begin_set[item_set] = load_begin;
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      loaded <= '0;
    end else if (load_begin) begin
      loaded <= loaded & ~load_begin_set;
    end else if (load_last) begin
      loaded[load_set] <= 1'b1;
    end
  end

  // A set reads as unloaded from the cycle of its load's first word, so that a trigger decided
  // in that cycle is already refused.
  assign set_loaded = loaded & ~load_begin_set;

  // tap reads for the next channel
  assign burst_start = cap_start | (visit_valid & cap_active);

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      read_active <= 1'b0;
    end else if (burst_start) begin
      read_active <= 1'b1;
    end else if (read_quarter == 2'd3) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (burst_start) begin
      read_quarter <= 2'd0;
    end else begin
      read_quarter <= read_quarter + 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cap_start) begin
      read_channel <= 6'd0;
      read_set <= cap_set;
    end else if (burst_start) begin
      read_channel <= visit_channel + 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    data_quarter <= read_quarter;
    data_set <= read_set;
  end

  // first channel ready
  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      first_pending <= 1'b0;
    end else if (cap_start) begin
      first_pending <= 1'b1;
    end else if (data_valid && data_quarter == 2'd3) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst || cap_start) begin
      tap_ready <= 1'b0;
    end else if (!cap_active) begin
      tap_ready <= 1'b0;
    end else if (first_pending && data_valid && data_quarter == 2'd3) begin
      tap_ready <= 1'b1;
    end
  end

  // tap macros
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic       read_this;
    logic       write_this;
    logic [7:0] address;

    assign read_this = read_active & (read_set == set);
    assign write_this = load_write & (item_set == set);
    assign address = read_this ? {read_channel, read_quarter} : item_address;

    tap_ram u_ram (
      .clk        (clk),
      .enable     (read_this | write_this),
      .write      (write_this),
      .address    (address),
      .write_data (item_data),
      .read_data  (read_data[set])
    );
  end

  // tap words to the filter
  assign tap_valid = data_valid;
  assign tap_quarter = data_quarter;
  assign tap_data = read_data[data_set];

endmodule
