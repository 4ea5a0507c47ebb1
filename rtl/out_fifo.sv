module out_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        out_clk,
  input  logic        out_rst,
  input  logic        scan_en,

  input  logic        fifo_wr_valid,
  input  logic [64:0] fifo_wr_data,
  output logic [4:0]  fifo_free,
  output logic        out_in_reset,

  output logic        fifo_rd_valid,
  output logic [64:0] fifo_rd_data,
  input  logic        fifo_rd_take,
  output logic        core_in_reset_out
);

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // core side clocks
  logic core_sync_clk;
  logic core_unit_clk;
  logic core_unit_enable;

  clock_gate u_core_sync_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (core_sync_clk)
  );

  clock_gate u_core_unit_gate (
    .clk         (core_clk),
    .enable      (core_unit_enable),
    .test_enable (scan_en),
    .gclk        (core_unit_clk)
  );

  // out side clocks
  logic out_sync_clk;
  logic out_unit_clk;
  logic out_unit_enable;

  clock_gate u_out_sync_gate (
    .clk         (out_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (out_sync_clk)
  );

  clock_gate u_out_unit_gate (
    .clk         (out_clk),
    .enable      (out_unit_enable),
    .test_enable (scan_en),
    .gclk        (out_unit_clk)
  );

  // crossings into the core domain
  logic [4:0] read_gray;
  logic [4:0] read_gray_core;
  logic       out_flush;
  logic       out_flush_core;

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk  (core_sync_clk),
    .init (1'b0),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  sync_2ff u_out_reset_sync (
    .clk  (core_sync_clk),
    .init (1'b0),
    .d    (out_rst),
    .q    (out_in_reset)
  );

  sync_2ff u_out_flush_sync (
    .clk  (core_sync_clk),
    .init (1'b0),
    .d    (out_flush),
    .q    (out_flush_core)
  );

  // crossings into the out domain
  logic [4:0] write_gray;
  logic [4:0] write_gray_out;
  logic       core_flush;
  logic       core_flush_out;

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk  (out_sync_clk),
    .init (1'b0),
    .d    (write_gray),
    .q    (write_gray_out)
  );

  sync_2ff u_core_reset_sync (
    .clk  (out_sync_clk),
    .init (1'b0),
    .d    (core_rst),
    .q    (core_in_reset_out)
  );

  sync_2ff u_core_flush_sync (
    .clk  (out_sync_clk),
    .init (1'b0),
    .d    (core_flush),
    .q    (core_flush_out)
  );

  // Reset handshake. Either reset puts the writer into flush, which it holds in
  // core_flush until the reader answers with out_flush (reads stopped, read
  // pointer zero). The writer then clears its pointer and drops core_flush, and
  // the reader leaves flush once it sees core_flush low and the write pointer
  // zero. The writer opens again only after out_flush has fallen, so an answer
  // left over from an earlier flush never lets the write pointer jump under a
  // running reader.
  logic       flush_done;
  logic       flush_start;
  logic       flush_finish;
  logic       core_flush_next;
  logic       flush_done_next;
  logic       write_open;
  logic       write_open_next;
  logic       write_accept;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] read_binary_core;
  logic [4:0] read_gray_seen;
  logic [4:0] used_next;

  assign flush_start = core_rst | out_in_reset;
  assign flush_finish = core_flush & out_flush_core & (read_gray_core == 5'd0);
  assign write_accept = fifo_wr_valid & (fifo_free != 5'd0) & !flush_start;

  always_comb begin
    core_flush_next = core_flush;
    flush_done_next = flush_done;
    if (flush_start) begin
      core_flush_next = 1'b1;
      flush_done_next = 1'b0;
    end else if (flush_finish) begin
      core_flush_next = 1'b0;
      flush_done_next = 1'b1;
    end else if (flush_done && !out_flush_core) begin
      flush_done_next = 1'b0;
    end
  end

  assign write_open_next = !core_flush_next && !flush_done_next && !out_flush_core;

  assign core_unit_enable = flush_start
                          | core_flush
                          | flush_done
                          | fifo_wr_valid
                          | (write_open != write_open_next)
                          | (read_gray_core != read_gray_seen);

  always_ff @(posedge core_unit_clk) begin
    core_flush <= core_flush_next;
    flush_done <= flush_done_next;
    write_open <= write_open_next;
  end

  // write pointer
  always_comb begin
    write_binary_next = write_binary + 5'(write_accept);
    if (core_flush && out_flush_core) begin
      write_binary_next = 5'd0;
    end
  end

  always_ff @(posedge core_unit_clk) begin
    write_binary <= write_binary_next;
    write_gray <= write_binary_next ^ (write_binary_next >> 1);
    read_gray_seen <= read_gray_core;
  end

  // free entries
  assign read_binary_core = gray_to_binary(read_gray_core);
  assign used_next = write_binary_next - read_binary_core;

  always_ff @(posedge core_unit_clk) begin
    if (write_open_next) begin
      fifo_free <= 5'd16 - used_next;
    end else begin
      fifo_free <= 5'd0;
    end
  end

  // storage
  logic [64:0] entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_accept && (write_binary[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= fifo_wr_data;
    end

    assign entry[i] = stored;
  end

  // read side
  logic       flush_wait;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic       read_take;

  assign fifo_rd_valid = !out_flush && !core_in_reset_out && (write_gray_out != read_gray);
  assign read_take = fifo_rd_take && fifo_rd_valid;
  assign fifo_rd_data = entry[read_binary[3:0]];

  assign out_unit_enable = out_rst | core_flush_out | out_flush | fifo_rd_take;

  always_ff @(posedge out_unit_clk) begin
    if (out_rst) begin
      out_flush <= 1'b1;
      flush_wait <= 1'b1;
    end else if (core_flush_out) begin
      out_flush <= 1'b1;
      flush_wait <= 1'b0;
    end else if (out_flush && !flush_wait && (write_gray_out == 5'd0)) begin
      out_flush <= 1'b0;
    end
  end

  always_comb begin
    read_binary_next = read_binary + 5'(read_take);
    if (out_rst || core_flush_out) begin
      read_binary_next = 5'd0;
    end
  end

  always_ff @(posedge out_unit_clk) begin
    read_binary <= read_binary_next;
    read_gray <= read_binary_next ^ (read_binary_next >> 1);
  end

endmodule
