module out_packer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        cap_start,
  input  logic [1:0]  cap_set,
  input  logic [7:0]  cap_tag,
  input  logic [15:0] cap_dm,
  input  logic [23:0] cap_sample,
  input  logic        cap_abort,
  input  logic        cap_finish,
  input  logic [1:0]  cap_status,
  input  logic        visit_valid,
  input  logic        visit_corrected,
  input  logic        visit_uncorrectable,
  input  logic        load_dropped,
  input  logic        res_valid,
  input  logic [5:0]  res_channel,
  input  logic        res_output,
  input  logic [31:0] res_data,
  input  logic [4:0]  fifo_free,
  input  logic        out_in_reset,
  output logic        fifo_wr_valid,
  output logic [64:0] fifo_wr_data,
  output logic        word_written,
  output logic        trailer_written
);

  localparam logic [11:0] COUNT_LIMIT = 12'hfff;
  localparam logic [7:0] DROPPED_LIMIT = 8'hff;

  logic        control_enable;
  logic        control_clk;
  logic        pair_clk;
  logic        word_clk;
  logic        accepting;
  logic        header_pending;
  logic        data_pending;
  logic        trailer_pending;
  logic        result_take;
  logic        word_ready;
  logic [31:0] pair_low;
  logic [63:0] data_word;
  logic        data_last;
  logic [1:0]  status;
  logic [15:0] steps;
  logic [11:0] corrected;
  logic [11:0] uncorrectable;
  logic [7:0]  dropped;
  logic        space;
  logic        write_header;
  logic        write_data;
  logic        write_trailer;
  logic [63:0] header_word;
  logic [63:0] trailer_word;

  assign control_enable = core_rst | out_in_reset | cap_start | cap_finish | accepting | header_pending
                        | data_pending | trailer_pending | load_dropped;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // results of the capture, dropped from the abort on
  assign result_take = res_valid & res_output & accepting & ~cap_abort;
  assign word_ready = result_take & res_channel[0];

  always_ff @(posedge control_clk) begin
    if (core_rst || out_in_reset || cap_abort) begin
      accepting <= 1'b0;
    end else if (cap_start) begin
      accepting <= 1'b1;
    end else if (cap_finish) begin
      accepting <= 1'b0;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (result_take & ~res_channel[0]),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= res_data;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    data_word <= {res_data, pair_low};
    data_last <= (res_channel[5:1] == 5'd31);
  end

  assign space = fifo_free != 5'd0;

  assign write_header = header_pending & space & ~out_in_reset;
  assign write_data = ~header_pending & data_pending & space & ~out_in_reset;
  assign write_trailer = ~header_pending & ~data_pending & trailer_pending & space & ~out_in_reset;

  assign header_word = {4'h1, cap_set, cap_tag, cap_dm, cap_sample, 10'd0};
  assign trailer_word = {4'h2, status, cap_tag, steps, corrected, uncorrectable, dropped, 2'd0};

  assign fifo_wr_valid = write_header | write_data | write_trailer;
  assign fifo_wr_data = write_header ? {1'b1, header_word}
                      : write_data ? {1'b0, data_word}
                      : {1'b1, trailer_word};
  assign word_written = write_header | write_data;
  assign trailer_written = write_trailer;

  // pending words
  always_ff @(posedge control_clk) begin
    if (core_rst || out_in_reset) begin
      header_pending <= 1'b0;
      data_pending <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      header_pending <= cap_start | (header_pending & ~write_header);
      data_pending <= word_ready | (data_pending & ~write_data);
      trailer_pending <= cap_finish | (trailer_pending & ~write_trailer);
    end
  end

  // trailer fields
  always_ff @(posedge control_clk) begin
    if (cap_finish) begin
      status <= cap_status;
    end
  end

  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      steps <= '0;
    end else if (write_data && data_last) begin
      steps <= steps + 16'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else if (visit_valid) begin
      if (visit_corrected && corrected != COUNT_LIMIT) begin
        corrected <= corrected + 12'd1;
      end
      if (visit_uncorrectable && uncorrectable != COUNT_LIMIT) begin
        uncorrectable <= uncorrectable + 12'd1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      dropped <= '0;
    end else if (write_trailer) begin
      dropped <= {7'd0, load_dropped};
    end else if (load_dropped && dropped != DROPPED_LIMIT) begin
      dropped <= dropped + 8'd1;
    end
  end

endmodule
