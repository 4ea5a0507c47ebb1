module ring_buffer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        item_valid,
  input  logic [2:0]  item_kind,
  input  logic [23:0] item_sample,
  input  logic [4:0]  item_word,
  input  logic [38:0] item_data,
  input  logic        ing_in_reset,
  input  logic        guard_armed,
  input  logic [23:0] oldest_live,
  input  logic        read_request,
  input  logic [5:0]  read_channel,
  input  logic [8:0]  read_sample,
  output logic        read_grant,
  output logic        read_valid,
  output logic [15:0] read_data,
  output logic        read_corrected,
  output logic        read_uncorrectable,
  output logic        window_empty,
  output logic [23:0] window_newest,
  output logic [8:0]  window_span,
  output logic        window_restart,
  output logic        guard_abort
);

  localparam int BANKS = 8;
  localparam logic [8:0] SPAN_LIMIT = 9'd508;

  logic        ring_item;
  logic        control_enable;
  logic        control_clk;
  logic        write_clk;
  logic        newest_clk;
  logic        write_valid;
  logic [23:0] write_sample;
  logic [4:0]  write_word;
  logic [38:0] write_data;
  logic [10:0] write_address;
  logic        frame_start;
  logic        frame_gap;
  logic        frame_done;
  logic        tracking;
  logic [4:0]  track_next;
  logic [23:0] newest_next;
  logic [23:0] guard_distance;
  logic        guard_hit;
  logic [2:0]  read_bank;
  logic [10:0] read_address;
  logic [2:0]  grant_pipe;
  logic [2:0]  half_pipe;
  logic [BANKS-1:0] bank_grant;
  logic [BANKS-1:0] bank_valid;
  logic [31:0] bank_data [BANKS];
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_uncorrectable;
  logic [31:0] result_word;

  assign ring_item = item_valid & (item_kind == 3'd0) & ~ing_in_reset;

  // unit control
  assign control_enable = core_rst | ing_in_reset | ring_item | write_valid | window_restart
                        | guard_abort | read_grant | (|grant_pipe);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // write stage
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ring_item),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sample <= item_sample;
    write_word <= item_word;
    write_data <= item_data[38:0];
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ring_item;
    end
  end

  assign write_address = {write_sample[8:0], write_word[1:0]};

  // frame tracking
  assign frame_start = write_valid & (write_word == 5'd0);
  assign frame_gap = frame_start & ~window_empty & (write_sample != newest_next);
  assign frame_done = write_valid & tracking & (write_word == track_next) & (write_word == 5'd31);

  always_ff @(posedge control_clk) begin
    if (core_rst || ing_in_reset) begin
      tracking <= 1'b0;
    end else if (write_valid) begin
      tracking <= frame_start | (tracking & (write_word == track_next) & (write_word != 5'd31));
    end
  end

  always_ff @(posedge control_clk) begin
    if (write_valid) begin
      track_next <= write_word + 5'd1;
    end
  end

  // valid window
  always_ff @(posedge control_clk) begin
    if (core_rst || ing_in_reset || frame_gap) begin
      window_empty <= 1'b1;
    end else if (frame_done) begin
      window_empty <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (frame_done) begin
      if (window_empty) begin
        window_span <= 9'd0;
      end else if (window_span != SPAN_LIMIT) begin
        window_span <= window_span + 9'd1;
      end
    end
  end

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gclk        (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    window_newest <= write_sample;
    newest_next <= write_sample + 24'd1;
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      window_restart <= 1'b0;
    end else begin
      window_restart <= frame_gap | ing_in_reset;
    end
  end

  // overwrite guard, decided in the cycle in which the bank takes the write
  assign guard_distance = write_sample - oldest_live;
  assign guard_hit = $signed(guard_distance) >= 24'sd512;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      guard_abort <= 1'b0;
    end else begin
      guard_abort <= write_valid & guard_armed & guard_hit;
    end
  end

  // banks
  assign read_bank = read_channel[5:3];
  assign read_address = {read_sample, read_channel[2:1]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ring_bank u_bank (
      .clk                  (clk),
      .core_rst             (core_rst),
      .scan_en              (scan_en),
      .write_valid          (write_valid & (write_word[4:2] == bank)),
      .write_address        (write_address),
      .write_data           (write_data),
      .read_request         (read_request & (read_bank == bank)),
      .read_address         (read_address),
      .read_grant           (bank_grant[bank]),
      .result_valid         (bank_valid[bank]),
      .result_data          (bank_data[bank]),
      .result_corrected     (bank_corrected[bank]),
      .result_uncorrectable (bank_uncorrectable[bank])
    );
  end

  assign read_grant = |bank_grant;

  // results come back three cycles after the grant
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      grant_pipe <= '0;
    end else begin
      grant_pipe <= {grant_pipe[1:0], read_grant};
    end
  end

  always_ff @(posedge control_clk) begin
    half_pipe <= {half_pipe[1:0], read_channel[0]};
  end

  always_comb begin
    result_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_valid[bank]) begin
        result_word = result_word | bank_data[bank];
      end
    end
  end

  assign read_valid = |bank_valid;
  assign read_data = half_pipe[2] ? result_word[31:16] : result_word[15:0];
  assign read_corrected = |(bank_valid & bank_corrected);
  assign read_uncorrectable = |(bank_valid & bank_uncorrectable);

endmodule
