module ring_bank (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,
  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic        read_grant,
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        result_corrected,
  output logic        result_uncorrectable
);

  import secded_pkg::*;

  logic           control_enable;
  logic           control_clk;
  logic           raw_clk;
  logic           result_clk;
  logic           read_done;
  logic           raw_valid;
  logic [38:0]    macro_data;
  logic [38:0]    raw_word;
  secded_result_t checked;

  // writes first, a read waits for a cycle without one
  assign read_grant = read_request & ~write_valid;

  ring_bank_ram u_ram (
    .clk        (clk),
    .enable     (write_valid | read_request),
    .write      (write_valid),
    .address    (write_valid ? write_address : read_address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // read pipeline control
  assign control_enable = core_rst | read_grant | read_done | raw_valid | result_valid;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
      raw_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_done <= read_grant;
      raw_valid <= read_done;
      result_valid <= raw_valid;
    end
  end

  // The macro's read data gets a whole cycle to reach this register, placed beside the bank,
  // so the decoder starts from a register in the next cycle.
  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= macro_data;
  end

  // sec-ded check
  assign checked = secded_check(raw_word);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= checked.data;
    result_corrected <= checked.corrected;
    result_uncorrectable <= checked.uncorrectable;
  end

endmodule
