module out_link (
  input  logic        out_clk,
  input  logic        out_rst,
  input  logic        scan_en,

  input  logic        fifo_rd_valid,
  input  logic [64:0] fifo_rd_data,
  output logic        fifo_rd_take,

  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_ctrl
);

  logic       unit_clk;
  logic       word_clk;
  logic       send;
  logic [7:0] credits;

  assign send = fifo_rd_valid && (credits != 8'd0) && !out_rst;
  assign fifo_rd_take = send;

  clock_gate u_unit_gate (
    .clk         (out_clk),
    .enable      (out_rst | out_credit | send | out_valid),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  clock_gate u_word_gate (
    .clk         (out_clk),
    .enable      (out_rst | send),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // credit count
  always_ff @(posedge unit_clk) begin
    if (out_rst) begin
      credits <= 8'd0;
    end else begin
      credits <= credits + 8'(out_credit) - 8'(send);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (out_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  // output word
  always_ff @(posedge word_clk) begin
    if (out_rst) begin
      out_data <= 64'd0;
      out_ctrl <= 1'b0;
    end else begin
      out_data <= fifo_rd_data[63:0];
      out_ctrl <= fifo_rd_data[64];
    end
  end

endmodule
